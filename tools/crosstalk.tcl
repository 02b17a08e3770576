foreach variable {CROSSTALK_LEVEL CROSSTALK_CORNER CROSSTALK_REPORT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "crosstalk: $variable is not set"
    }
}
set level $::env(CROSSTALK_LEVEL)
set corner $::env(CROSSTALK_CORNER)
set report_file $::env(CROSSTALK_REPORT)
if {$level ni {age_tile age_top}} {
    error "crosstalk: CROSSTALK_LEVEL is '$level', not age_tile or age_top"
}
if {$corner ni {ss ff}} {
    error "crosstalk: CROSSTALK_CORNER is '$corner', not ss or ff"
}
file delete $report_file

# libraries, the tile's views at the top and the sdc as the flow finds them
source [file join [file dirname [info script]] .. flow $level route_settings.tcl]
set db_file [file join $route_dir final.odb]
set spef_file [file join $route_dir final.spef]
set libraries [cell_libraries $corner]
if {[dict exists $macro_libraries $corner]} {
    lappend libraries {*}[dict get $macro_libraries $corner]
}
foreach file [list $db_file $spef_file $sdc_file $rcx_rules {*}$libraries] {
    if {![file isfile $file]} {
        error "crosstalk: $file is missing"
    }
}

proc worst_slack {side} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "crosstalk: no worst $side slack can be read"
    }
    return $slack
}

# the worst path to each end: {slack arrival required startpoint}
proc end_slacks {side} {
    set ends {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_full_name [$end pin]]
        set slack [sta::time_sta_ui [$end slack]]
        if {[dict exists $ends $pin] && [lindex [dict get $ends $pin] 0] <= $slack} {
            continue
        }
        dict set ends $pin [list $slack [sta::time_sta_ui [$end data_arrival_time]] \
            [sta::time_sta_ui [$end required]] [get_full_name [$end startpoint]]]
    }
    if {![dict size $ends]} {
        error "crosstalk: no $side path ends can be read"
    }
    return $ends
}

open_layout $db_file $corner
set ::clock_tree_built 1
read_constraints

# the flow's own reading of its spef, without the aim
read_spef $spef_file
set flow_setup [worst_slack max]
set flow_hold [worst_slack min]

extract_parasitics -ext_model_file $rcx_rules -for_timing -pairs
with_output_to_variable text { report_net_couplings }
if {![regexp {(\d+) of (\d+) nets have their couplings listed, (\d+) in all} $text -> coupled_nets nets pairs]
    || ![regexp {Wires have ([0-9.]+) fF, coupled ([0-9.]+)} $text -> wire_cap coupled_cap]
    || $pairs == 0 || $coupled_cap <= 0} {
    error "crosstalk: no coupling was extracted: [string trim $text]"
}
set net_rows {}
foreach net [get_nets *] {
    with_output_to_variable text { report_net_couplings $net }
    if {[regexp {Net (\S+): ([0-9.]+) fF, coupled ([0-9.]+)} $text -> name total coupled]} {
        lappend net_rows [list $name $total $coupled]
    }
}
if {![llength $net_rows]} {
    error "crosstalk: no net's couplings can be read"
}

# all factors but -coupling neutral, so that only switching neighbours move the
# slack: -share 1 and -early 1 time data by the tables without a margin, -stacks 0
# leaves out late edges of gates that wait for other inputs or are thrown by
# neighbours, -ports 0 keeps the sdc's port delays, -pins 0 counts no ohms within
# pins, -cover 1 keeps the early load of wires over blocks
set aim {-share 1 -early 1 -stacks 0 -ports 0 -pins 0 -cover 1}
foreach factor {1 2} {
    set_signoff_aim -coupling $factor {*}$aim
    set setup($factor) [worst_slack max]
    set hold($factor) [worst_slack min]
    set ends(max,$factor) [end_slacks max]
    set ends(min,$factor) [end_slacks min]
}
set clocks [lmap clock [all_clocks] { format "%s %g ps" [get_name $clock] [get_property $clock period] }]

# shift mode, timed the same way; the report below is of func mode
read_sdc $shift_sdc_file
foreach factor {1 2} {
    set_signoff_aim -coupling $factor {*}$aim
    set shift_setup($factor) [worst_slack max]
    set shift_hold($factor) [worst_slack min]
}
set_signoff_aim -off

set lines {}
lappend lines "crosstalk estimate of $level at [string toupper $corner], func mode ([join $clocks {, }])"
lappend lines "database $db_file, constraints $sdc_file"
lappend lines "extraction: $rcx_rules, couplings by net pairs"
lappend lines "timing: the estimate with every factor but coupling neutral, coupling counted once (without) and twice (with)"
lappend lines [format "flow reading of %s without the estimate: setup %.1f ps, hold %.1f ps" $spef_file $flow_setup $flow_hold]
lappend lines [format "couplings: %d of %d nets, %d pairs; wires %.1f fF, of which coupled %.1f fF (%.1f %%)" \
    $coupled_nets $nets $pairs $wire_cap $coupled_cap [expr {100.0 * $coupled_cap / $wire_cap}]]
lappend lines ""
lappend lines [format "%-12s %10s %10s %10s" "worst slack" without with delta]
lappend lines [format "%-12s %10.1f %10.1f %10.1f" setup $setup(1) $setup(2) [expr {$setup(2) - $setup(1)}]]
lappend lines [format "%-12s %10.1f %10.1f %10.1f" hold $hold(1) $hold(2) [expr {$hold(2) - $hold(1)}]]
lappend lines [format "%-12s %10.1f %10.1f %10.1f" "shift setup" $shift_setup(1) $shift_setup(2) \
    [expr {$shift_setup(2) - $shift_setup(1)}]]
lappend lines [format "%-12s %10.1f %10.1f %10.1f" "shift hold" $shift_hold(1) $shift_hold(2) \
    [expr {$shift_hold(2) - $shift_hold(1)}]]
lappend lines [format "ends timed: setup %d without, %d with; hold %d without, %d with" \
    [dict size $ends(max,1)] [dict size $ends(max,2)] [dict size $ends(min,1)] [dict size $ends(min,2)]]

# a change of the required time is the clock's, and at output ports also the
# aim's charge for slow edges there, which it takes under 1.2 v with coupling
# over 1
set misses {}
foreach side {max min} check {setup hold} {
    set rows {}
    dict for {pin with} $ends($side,2) {
        if {![dict exists $ends($side,1) $pin]} {
            if {[lindex $with 0] < 0} {
                lappend misses [list $check $pin [lindex $with 3] - [lindex $with 0]]
            }
            continue
        }
        set without [dict get $ends($side,1) $pin]
        set delta [expr {[lindex $with 0] - [lindex $without 0]}]
        lappend rows [list $pin [lindex $without 0] [lindex $with 0] $delta \
            [expr {[lindex $with 1] - [lindex $without 1]}] [expr {[lindex $with 2] - [lindex $without 2]}] [expr {abs($delta)}]]
        if {[lindex $without 0] >= 0 && [lindex $with 0] < 0} {
            lappend misses [list $check $pin [lindex $with 3] [lindex $without 0] [lindex $with 0]]
        }
    }
    lappend lines ""
    lappend lines "$check: the 20 ends whose slack changes most (ps; arrival and required are their changes,"
    lappend lines "and at output ports the required time takes the estimate's charge for slow edges, which comes with coupling)"
    lappend lines [format "%-50s %9s %9s %9s %9s %9s" end without with delta arrival required]
    foreach row [lrange [lsort -real -decreasing -index 6 $rows] 0 19] {
        lappend lines [format "%-50s %9.1f %9.1f %9.1f %9.1f %9.1f" {*}[lrange $row 0 5]]
    }
}

lappend lines ""
lappend lines "the 20 nets with the largest coupling capacitance (fF, from report_net_couplings)"
lappend lines [format "%-50s %9s %9s %7s" net wire coupled share]
foreach row [lrange [lsort -real -decreasing -index 2 $net_rows] 0 19] {
    lassign $row name total coupled
    lappend lines [format "%-50s %9.3f %9.3f %6.1f%%" $name $total $coupled [expr {$total > 0 ? 100.0 * $coupled / $total : 0}]]
}

set setup_misses [llength [lsearch -all -index 0 $misses setup]]
set hold_misses [llength [lsearch -all -index 0 $misses hold]]
lappend lines ""
lappend lines "paths that meet without coupling and miss with it, the worst to each end: [llength $misses] (setup $setup_misses, hold $hold_misses)"
if {[llength $misses]} {
    lappend lines [format "%-6s %-50s %-50s %9s %9s" check end start without with]
    foreach miss [lsort -real -index 4 $misses] {
        lassign $miss check pin start without with
        if {$without ne "-"} {
            set without [format %.1f $without]
        }
        lappend lines [format "%-6s %-50s %-50s %9s %9.1f" $check $pin $start $without $with]
    }
} else {
    lappend lines none
}
# the check: every slack with coupling met in both modes
set failed {}
foreach {name slack} [list "func setup" $setup(2) "func hold" $hold(2) "shift setup" $shift_setup(2) "shift hold" $shift_hold(2)] {
    if {$slack < 0} {
        lappend failed [format "%s %.1f ps" $name $slack]
    }
}
set verdict [expr {[llength $failed] ? "FAIL" : "PASS"}]
lappend lines ""
lappend lines [format "%s crosstalk %s %s: setup %.1f -> %.1f ps, hold %.1f -> %.1f ps, %d paths miss with coupling%s" \
    $verdict $level $corner $setup(1) $setup(2) $hold(1) $hold(2) [llength $misses] \
    [expr {[llength $failed] ? "; missed: [join $failed {, }]" : ""}]]

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [lindex $lines end]
if {$verdict ne "PASS"} {
    exit 1
}
