source [file join [file dirname [info script]] .. flow age_top route_settings.tcl]
source [file join $flow_root age_top clock_report.tcl]

proc setting {variable default} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        return $::env($variable)
    }
    return $default
}

set database [setting CLOCK_TREE_DB [file join $route_dir final.odb]]
set spef [setting CLOCK_TREE_SPEF [file rootname $database].spef]
set corner [setting CLOCK_TREE_CORNER ss]
set mode [setting CLOCK_TREE_MODE func]
set report_file [setting CLOCK_TREE_REPORT [file join $route_dir reports clock_tree_${corner}_$mode.rpt]]
set pin_limit [setting CLOCK_TREE_PIN_LIMIT 100.0]
set balance_limit [setting CLOCK_TREE_BALANCE_LIMIT 10.0]

foreach file [list $database $spef] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}
if {![dict exists $macro_libraries $corner]} {
    error "no libraries for corner $corner"
}

# one corner a session, as sign-off times it
open_layout $database [list $corner]
set ::clock_tree_built 1
if {$mode eq "shift"} {
    set sdc_file $shift_sdc_file
} elseif {$mode ne "func"} {
    error "unknown mode $mode"
}
read_constraints
read_spef $spef

# With CLOCK_TREE_SELFTEST set, the band's hub becomes a delay cell, which
# makes the top's registers late against the tiles' and must fail the balance.
if {[setting CLOCK_TREE_SELFTEST 0]} {
    unset_dont_touch [get_cells clkbuf_trunk_hub]
    replace_cell [get_cells clkbuf_trunk_hub] HB4xp67_ASAP7_75t_R
}

set tile_library [lsearch -inline [dict get $macro_libraries $corner] *$hardened_block*]
file mkdir [file dirname $report_file]
set failures {}
if {[catch {write_clock_tree_report $report_file [list late max $tile_library early min $tile_library \
        mid mid $tile_library]} result]} {
    set channel [open $report_file a]
    puts $channel "FAIL $result"
    close $channel
    lappend failures $result
} else {
    lassign $result trunk_buffers farthest differences off_taps
    if {!$trunk_buffers} {
        lappend failures "no trunk buffers (clkbuf_trunk_*)"
    }
    if {$off_taps} {
        lappend failures "$off_taps top registers under no tap (clknet_tap_*)"
    }
    if {$corner eq "ss" && $farthest > $pin_limit} {
        lappend failures [format "farthest tile clock pin at %.1f ps, over %.1f ps" $farthest $pin_limit]
    }
    set difference [dict get $differences mid]
    if {abs($difference) > $balance_limit} {
        lappend failures [format "top's mean %+.1f ps from the tiles', over %.1f ps" $difference $balance_limit]
    }
}

set channel [open $report_file a]
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
foreach failure $failures {
    puts $channel "FAIL $failure"
    puts "FAIL $failure"
}
puts $channel "$verdict clock tree $corner $mode"
close $channel
puts "$verdict clock tree $corner $mode: $report_file"
if {[llength $failures]} {
    exit 1
}
