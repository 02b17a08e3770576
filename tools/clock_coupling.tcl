foreach variable {CLOCK_LEVEL CLOCK_CORNER CLOCK_MODE CLOCK_REPORT CLOCK_OUT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "clock coupling: $variable is not set"
    }
}
set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set report_file $::env(CLOCK_REPORT)
set out_dir $::env(CLOCK_OUT)
set drop_net [expr {[info exists ::env(CLOCK_DROP_NET)] ? $::env(CLOCK_DROP_NET) : ""}]
if {$corner ni {ss ff} || $mode ni {func shift}} {
    error "clock coupling: corner '$corner' or mode '$mode' unknown"
}
file delete $report_file
file mkdir $out_dir

source [file join [file dirname [info script]] .. flow $level route_settings.tcl]
set db_file [file join $route_dir final.odb]
foreach file [list $db_file $sdc_file $shift_sdc_file $rcx_rules] {
    if {![file isfile $file]} {
        error "clock coupling: $file is missing"
    }
}

open_layout $db_file $corner
set ::clock_tree_built 1
# trials of cures edit the opened layout before it is timed
if {[info exists ::env(CLOCK_EDITS)] && $::env(CLOCK_EDITS) ne ""} {
    source $::env(CLOCK_EDITS)
}
read_constraints
read_spef [file join $route_dir final.spef]
extract_parasitics -ext_model_file $rcx_rules -for_timing -pairs

# data nets take the estimate as in the crosstalk check, whose order of
# reading the modes is kept, since port delays follow the mean clock arrival
set aim {-coupling 2 -share 1 -early 1 -stacks 0 -ports 0 -pins 0 -cover 1}
set_signoff_aim {*}$aim
if {$mode eq "shift"} {
    read_sdc $shift_sdc_file
    set_signoff_aim {*}$aim
}

source [file join [file dirname [info script]] clock_coupling_core.tcl]

set lines {}
lappend lines "clock coupling of $level at [string toupper $corner], $mode mode"
lappend lines "database $db_file, extraction by net pairs with $rcx_rules"
lappend lines "data nets: the estimate with coupling counted twice for meeting windows; clock nets: their extraction read again, late and early"
lappend lines "windowed: a neighbour whose switching window meets the active clock edge at the net counts twice late and not at all early, the others once; a neighbour of another clock always meets; a neighbour that never switches counts once"
lappend lines "bound: every neighbour twice late and not at all early"
lappend lines "hold takes the pessimism removal on the shared clock path in full; setup takes none of its growth from coupling (ends timed again path by path until the largest clock move cannot make another worse)"
lappend lines [format "clock nets read back as extracted give the session's own worst setup %.1f ps and hold %.1f ps" \
    [lindex $restored_setup 1] [lindex $restored_hold 1]]
lappend lines [format "clock nets %d, sinks %d; neighbours that never switch %d, neighbour drivers of another clock %d" \
    [expr {[llength $rows] - [dict size $data_victims]}] [dict size $sinks] $quiet_count $async_count]
if {$mode eq "shift"} {
    lappend lines [format "register ring and synchronizer input nets with the other clock's neighbours counted as always switching: %d" \
        [dict size $data_victims]]
}
# ends at the first stage of each synchronizer
foreach {label ends} [list without $before_setup windowed $windowed_setup] {
    set worst ""
    dict for {pin row} $ends {
        if {[string match {*_sync.stage1_q*} $pin] && ($worst eq "" || [lindex $row 0] < [lindex $worst 1])} {
            set worst [list $pin [lindex $row 0]]
        }
    }
    if {$worst ne ""} {
        lappend lines [format "crossing into a synchronizer, %s: worst setup %.1f ps at %s" $label [lindex $worst 1] [lindex $worst 0]]
    }
}
lappend lines ""
lappend lines [format "%-10s %12s %12s %8s %12s %12s %12s %12s" reading "late move" "early move" "> 6 ps" "setup" "hold" "setup end" "hold end"]
set before_setup_worst [worst_of $before_setup]
set before_hold_worst [worst_of $before_hold]
lappend lines [format "%-10s %12s %12s %8s %12.1f %12.1f %12s %12s" without - - - \
    [lindex $before_setup_worst 1] [lindex $before_hold_worst 1] [lindex $before_setup_worst 0] [lindex $before_hold_worst 0]]
set failed {}
foreach kind {windowed bound} {
    lassign [arrival_changes $before_arrivals [set ${kind}_arrivals]] late_worst early_worst over
    set setup_worst [set ${kind}_setup_worst]
    set hold_worst [worst_of [set ${kind}_hold]]
    lappend lines [format "%-10s %12.1f %12.1f %8d %12.1f %12.1f %12s %12s" $kind [lindex $late_worst 0] [lindex $early_worst 0] $over \
        [lindex $setup_worst 1] [lindex $hold_worst 1] [lindex $setup_worst 0] [lindex $hold_worst 0]]
    lappend lines "  largest late move at [lindex $late_worst 1], early at [lindex $early_worst 1]"
    lappend lines [format "  worst setup: %.1f ps with the credit, %.1f ps of it taken back, from %s; %d ends timed again" \
        [lindex $setup_worst 2] [lindex $setup_worst 3] [lindex $setup_worst 4] [set ${kind}_checked]]
    if {$kind eq "windowed"} {
        set windowed_over $over
        if {$over} {
            lappend failed "$over sinks move more than 6 ps"
        }
        if {[lindex $setup_worst 1] < 0} {
            lappend failed [format "setup %.1f ps" [lindex $setup_worst 1]]
        }
        if {[lindex $hold_worst 1] < 0} {
            lappend failed [format "hold %.1f ps" [lindex $hold_worst 1]]
        }
    }
}

foreach kind {windowed bound} {
    foreach check {setup hold} {
        set missed [lsort -real -index 1 [lmap {pin row} [set ${kind}_$check] {
            if {[lindex $row 0] >= 0} continue
            list $pin [lindex $row 0] [lindex $row 2]
        }]]
        lappend lines [format "%s %s: %d ends below zero (setup with the credit)" $kind $check [llength $missed]]
        if {$kind eq "windowed"} {
            foreach miss [lrange $missed 0 29] {
                lappend lines [format "  %-60s %8.1f  from %s" {*}$miss]
            }
        }
    }
}

lappend lines ""
lappend lines "the 20 clock nets with the most capacitance in meeting windows (fF)"
lappend lines "(meeting split into neighbours of the other clock, clock nets of the same clock, and data nets)"
lappend lines [format "%-50s %-8s %9s %9s %7s %9s %9s %9s %9s" net clock total coupled share meeting other clock data]
foreach row [lrange [lsort -real -decreasing -index 4 $rows] 0 19] {
    lassign $row name clock total coupled meeting listed other same data
    lappend lines [format "%-50s %-8s %9.3f %9.3f %6.1f%% %9.3f %9.3f %9.3f %9.3f" $name $clock $total $coupled \
        [expr {100.0 * $coupled / $total}] $meeting $other $same $data]
}
set sums {0.0 0.0 0.0 0.0 0.0 0.0}
foreach row $rows {
    set values [lrange $row 2 end]
    set sums [lmap sum $sums value [list {*}[lrange $values 0 2] {*}[lrange $values 4 end]] { expr {$sum + $value} }]
}
lassign $sums total coupled meeting other same data
lappend lines [format "all clock nets: %.1f fF, coupled %.1f fF (%.1f %%), meeting %.1f fF (other clock %.1f, same clock %.1f, data %.1f)" \
    $total $coupled [expr {100.0 * $coupled / $total}] $meeting $other $same $data]

# the worst sink's clock path, net by net
lappend lines ""
lassign [arrival_changes $before_arrivals $windowed_arrivals] late_worst
set sink [lindex $late_worst 1]
lappend lines "clock path to $sink (windowed late move [format %.1f [lindex $late_worst 0]] ps)"
lappend lines [format "%-50s %9s %9s %7s %9s %9s %9s" net total coupled share meeting other data]
set path_nets {}
set pin [get_pins $sink]
while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || ![dict exists $clock_of_net [get_full_name $net]]} {
        break
    }
    set path_nets [linsert $path_nets 0 [get_full_name $net]]
    set driver [lindex [driver_pins $net] 0]
    if {$driver eq "" || [get_property $driver is_port]} {
        break
    }
    set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
    set next ""
    foreach input $inputs {
        set input_net [get_nets -quiet -of_objects $input]
        if {$input_net ne "" && [dict exists $clock_of_net [get_full_name $input_net]]} {
            set next $input
        }
    }
    if {$next eq ""} {
        break
    }
    set pin $next
}
foreach name $path_nets {
    set row [lsearch -inline -index 0 $rows $name]
    lassign $row name clock total coupled meeting listed other same data
    lappend lines [format "%-50s %9.3f %9.3f %6.1f%% %9.3f %9.3f %9.3f" $name $total $coupled \
        [expr {100.0 * $coupled / $total}] $meeting $other $data]
}

set verdict [expr {[llength $failed] ? "FAIL" : "PASS"}]
lappend lines ""
lappend lines [format "%s clock coupling %s %s %s%s" $verdict $level $corner $mode \
    [expr {[llength $failed] ? ": [join $failed {, }]" : ""}]]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [lindex $lines end]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
