source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_root common gates.tcl]

open_stage scan_swap
read_timing_setup_checked
set_routing_layers -signal $signal_routing_layers
check_macros

global_placement -timing_driven -density $place_density -random_seed $place_seed

save_stage place
