source [file join [file dirname [info script]] settings.tcl]

# One corner per session, or every view takes the slow clock-to-output. A view
# written here has ideal clocks and estimated wires, so timing at the top
# that rests on it is an estimate until the tile is routed.
set corner [input_file CORNER ss]
open_stage placed $corner

# without the input driving cell, which the model would count into every arc
set writing_timing_views 1
read_timing_setup
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner [file join $place_dir ${design}_$corner.lib]
