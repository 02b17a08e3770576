source [file join [file dirname [info script]] settings.tcl]

open_stage scan_stitch
read_timing_setup
set_routing_layers -signal $signal_routing_layers

estimate_parasitics -placement

# scan_en is freed for repair_design alone, so that it gets a buffer tree of
# its own, and then held low again so that setup repair sees the functional
# paths only
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup

detailed_placement
check_placement

save_stage placed
write_verilog [file join $place_dir placed.v]
