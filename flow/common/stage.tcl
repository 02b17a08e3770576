set flow_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_root common platform.tcl]

# inputs can be redirected from the environment, as make does for trial netlists
proc input_file {variable default} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        return $::env($variable)
    }
    return $default
}

# settings that only the installed layout tool takes come from a file that
# the make include names
proc source_tool_hooks {} {
    if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
        uplevel #0 [list source $::env(LAYOUT_HOOKS)]
    }
}

proc read_libraries {corner} {
    set_thread_count $::threads
    foreach file [cell_libraries $corner] {
        read_liberty $file
    }
    foreach file [dict get $::macro_libraries $corner] {
        read_liberty $file
    }
}

proc open_stage {stage {corner ss}} {
    read_libraries $corner
    read_db [file join $::place_dir $stage.odb]
    set_dont_use $::dont_use
    source_tool_hooks
}

proc save_stage {stage} {
    file mkdir $::place_dir
    write_db [file join $::place_dir $stage.odb]
    write_def [file join $::place_dir $stage.def]
}

proc read_timing_setup {} {
    read_sdc $::sdc_file
    source $::layer_rc_tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    source_tool_hooks
}
