source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_root common gates.tcl]
source [file join $flow_root common vt.tcl]

open_stage scan_stitch
read_timing_setup_checked
set_routing_layers -signal $signal_routing_layers

estimate_parasitics -placement

# scan_en is freed for repair_design alone, so that it gets a buffer tree of
# its own, and then held low again so that setup repair sees the functional
# paths only
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]

# SLVT on the cones that the path table names, ahead of setup repair
file mkdir [file join $place_dir reports]
set vt_report [open [file join $place_dir reports slvt.rpt] w]
slvt_on_cones $slvt_cones $slvt_margin $slvt_limit_pct $slvt_rounds $vt_report
close $vt_report

repair_timing -setup {*}$setup_repair_options

detailed_placement

# legality and supplies
check_placement
check_macros
check_supplies {VDD VSS}

save_stage placed
write_verilog [file join $place_dir placed.v]
