source [file join [file dirname [info script]] settings.tcl]

open_stage placed
write_abstract_lef -bloat_occupied_layers [file join $place_dir $design.lef]
