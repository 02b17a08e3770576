source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_root common pins.tcl]

open_stage floorplan

set placed 0
foreach run $pin_runs {
    incr placed [place_edge_pins {*}$run]
}
set ports [llength [get_ports *]]
if {$placed != $ports} {
    error "$placed of $ports ports placed"
}

save_stage pins
