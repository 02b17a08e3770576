source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_root common gates.tcl]

open_stage placed

# each mode in a session of its own
set mode [input_file MODE func]
set sdc_file [file join constraints $design $mode.sdc]
read_timing_setup_checked
check_constraints $mode [file join $place_dir reports constraints_$mode.rpt]
