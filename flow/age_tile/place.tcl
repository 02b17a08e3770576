source [file join [file dirname [info script]] settings.tcl]

open_stage scan_swap
read_timing_setup
set_routing_layers -signal $signal_routing_layers

global_placement -timing_driven -density $place_density -random_seed $place_seed

save_stage place
