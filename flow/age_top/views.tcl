source [file join [file dirname [info script]] route_settings.tcl]

# one corner per session, or every view takes the slow clock-to-output
set corner [input_file CORNER ss]
open_layout [file join $route_dir final.odb] $corner
end_coupling_model

# without the input driving cell, which the model would count into every arc
set ::writing_timing_views 1
set ::clock_tree_built 1
read_constraints
read_spef [file join $route_dir final.spef]
write_timing_model -library_name ${design}_$corner [file join $route_dir ${design}_$corner.lib]
