create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode: scan_en is held low, and with it the test enable of every clock gate
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# feeder, drain control and reset inputs
# these come from the top's registers (stall_q, act_q and wgt_q in u_feeder, the drain
# and the reset synchronizer) up to 250 um away: 70 ps clock-to-output of SDFHx1 at SS
# plus about 300 ps of repeated wire gives 370 ps. The minimum is that register alone at
# FF (about 28 ps) with no wire, rounded down to 20 ps.
set top_driven [get_ports {rst_n feed_* drain_read drain_addr*}]
set_input_delay {*}$outside -max 370 $top_driven
set_input_delay {*}$outside -min 20 $top_driven

# drain data
# the top's tile select registers drain_data in the south band over the same 250 um:
# 300 ps of repeated wire, about 60 ps of select mux and 30 ps of setup (SDFHx1 at SS)
# gives 390 ps
set_output_delay {*}$outside -max 390 [get_ports drain_data*]
set_output_delay {*}$outside -min 0 [get_ports drain_data*]

# scan ports
# they carry nothing in this mode and keep the shift mode's share of the period
# (a quarter on each side), so their hold checks stay in place
set_input_delay {*}$outside -max 223 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 223 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
