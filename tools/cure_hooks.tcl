# Hold ends below zero with the clock nets' coupling, found as the clock
# coupling check finds them, in one mode at the session's only corner. The
# session keeps the windowed reading and the estimate, which
# end_coupling_model ends before the layout is saved.
set cure_hooks_dir [file dirname [file normalize [info script]]]

proc clock_coupling_hold {level corner mode out_dir} {
    read_constraints
    extract_parasitics -ext_model_file $::rcx_rules -for_timing -pairs
    set_signoff_aim {*}$::coupling_aim
    if {$mode eq "shift"} {
        read_sdc $::shift_sdc_file
        set_signoff_aim {*}$::coupling_aim
    }
    file mkdir $out_dir
    foreach {name value} [list level $level corner $corner mode $mode out_dir $out_dir drop_net "" clock_windowed_only 1] {
        set ::$name $value
    }
    uplevel #0 [list source [file join $::cure_hooks_dir clock_coupling_core.tcl]]
    set ::clock_windowed_only 0
    return [list $::windowed_hold $::windowed_setup]
}
