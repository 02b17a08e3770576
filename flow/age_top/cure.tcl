source [file join [file dirname [info script]] route_settings.tcl]

# drain data buffers
# A tile's drain output drives the top's wire to the drain unit, and the
# estimate at the top counts no coupling on a net that a block drives. The flat
# timing of release 1.6 found the drain data 19 ps short at SS with coupling,
# on the tile's inverter and the first buffer after the tile pin, so that
# buffer is at least a BUFx4f in LVT.
proc level_cures {report} {
    set count 0
    foreach tile_pin [get_pins -quiet {u_tile*/drain_data[*]}] {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $tile_pin] -filter "direction==input"] {
            set cell [get_cells -of_objects $load]
            if {[regexp {^BUFx(2|3|4|4f)_ASAP7_75t_(R|L)$} [get_property $cell ref_name] -> size vt]
                    && !($size eq "4f" && $vt eq "L")} {
                replace_cell $cell BUFx4f_ASAP7_75t_L
                incr count
            }
        }
    }
    puts $report "drain data buffers resized $count"
}

source [file join $flow_root common cure.tcl]
