source [file join [file dirname [info script]] func.sdc]

# 1.12 GHz grade
# The same layout timed with the compute clock at 893 ps. Port delays, derates,
# uncertainty and the crossings' bounds of 800 ps stay as func.sdc sets them;
# redefining the clock keeps them.
create_clock -name clk -period 893 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
