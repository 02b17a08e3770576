source [file join [file dirname [info script]] .. flow age_tile route_settings.tcl]

set database [input_file CLOCK_TREE_DB [file join $route_dir final.odb]]
set report_file [input_file CLOCK_TREE_REPORT [file join $route_dir reports clock_tree_final.rpt]]
set spef [input_file CLOCK_TREE_SPEF ""]
if {$spef eq "" && [file tail $database] eq "final.odb"} {
    set spef [file join [file dirname $database] final.spef]
}

set corner [input_file CLOCK_TREE_CORNER ss]
open_layout $database $corner
set ::clock_tree_built 1
read_constraints
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# A register named in CLOCK_TREE_CUT loses its clock, so that the report can
# be seen to fail on a tree that misses a register.
set cut [input_file CLOCK_TREE_CUT ""]
if {$cut ne ""} {
    set cut_pins [get_pins -quiet -of_objects [get_cells -quiet $cut] -filter is_register_clock]
    if {![llength $cut_pins]} {
        error "no register clock pin on $cut"
    }
    [sta::sta_to_db_pin [lindex $cut_pins 0]] disconnect
}

# tree from the clock port
# Every register clock pin is reached through buffers and gates alone. The
# cells on the way are its stages, and the last gate names its clone.
set block [ord::get_db_block]
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [sta::sta_to_db_inst $cell] 1
}
set clock_port [$block findBTerm $clock_port_name]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "no net on port $clock_port_name"
}
set clones {}
set tree_cells {}
set clock_paths {}
set reached 0
set pending [list [list [$clock_port getNet] {}]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net path
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $registers $inst]} {
            set clone ungated
            set leaf {}
            foreach cell $path {
                if {[string match $clock_gate_pattern [[$cell getMaster] getName]]} {
                    set clone [$cell getName]
                    set leaf {}
                } else {
                    set leaf [$cell getName]
                }
            }
            set arrival_min [get_property [sta::db_to_sta_pin $iterm] arrival_min_rise]
            set arrival_max [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
            if {![string is double -strict $arrival_max] || abs($arrival_max) > 1e6} {
                error "no clock arrival at [$inst getName]"
            }
            dict lappend clones $clone [list [llength $path] $leaf $arrival_min $arrival_max]
            lappend clock_paths [list $path $arrival_max $arrival_min]
            incr reached
            continue
        }
        set outputs {}
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lappend outputs $output
            }
        }
        if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
            error "clock reaches [$inst getName], which is neither a register nor a buffer or gate"
        }
        dict set tree_cells $inst 1
        lappend pending [list [[lindex $outputs 0] getNet] [concat $path [list $inst]]]
    }
}

# skew between registers
# The worst pair's late arrival less the other's early arrival, less the
# difference of late and early at the output where their paths part, as
# timing with common path pessimism removal sees it.
proc output_arrivals {cell} {
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [sta::db_to_sta_pin $iterm]
            return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
        }
    }
}

proc pair_skew {sinks depth} {
    set groups {}
    set index 0
    foreach sink $sinks {
        set path [lindex $sink 0]
        dict lappend groups [expr {$depth < [llength $path] ? [lindex $path $depth] : "register[incr index]"}] $sink
    }
    if {[dict size $groups] < 2} {
        return [pair_skew $sinks [expr {$depth + 1}]]
    }
    lassign [output_arrivals [lindex $sinks 0 0 [expr {$depth - 1}]]] common_late common_early
    set credit [expr {$common_late - $common_early}]
    set bounds [lmap {key group} $groups { list \
        [tcl::mathfunc::max {*}[lmap sink $group { lindex $sink 1 }]] \
        [tcl::mathfunc::min {*}[lmap sink $group { lindex $sink 2 }]] }]
    set worst 0.0
    for {set late_index 0} {$late_index < [llength $bounds]} {incr late_index} {
        for {set early_index 0} {$early_index < [llength $bounds]} {incr early_index} {
            if {$late_index != $early_index} {
                set late [lindex $bounds $late_index 0]
                set early [lindex $bounds $early_index 1]
                set worst [expr {max($worst, $late - $early - $credit)}]
            }
        }
    }
    foreach {key group} $groups {
        if {[llength $group] > 1} {
            set worst [expr {max($worst, [pair_skew $group [expr {$depth + 1}]])}]
        }
    }
    return $worst
}

# Every register clock pin counts but those of spare flops, whose clock is tied.
proc tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            foreach pin [[$iterm getInst] getITerms] {
                if {[$pin isInputSignal]} {
                    return 0
                }
            }
            return 1
        }
    }
    return 0
}

set clock_pins 0
foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || ![tied $net]} {
        incr clock_pins
    }
}
if {$reached != $clock_pins} {
    error "the tree reaches $reached of $clock_pins register clock pins"
}

# report
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "clock tree of [file tail $database] at [string toupper $corner], [expr {$spef eq "" ? "placement estimate" : "parasitics [file tail $spef]"}]"
puts $report ""
puts $report [format "%-48s %-40s %9s %6s %7s %8s %8s" clone gate registers leaves stages min_ps max_ps]
set all_min {}
set all_max {}
foreach clone [lsort -dictionary [dict keys $clones]] {
    set sinks [dict get $clones $clone]
    set stages [lsort -unique -integer [lmap sink $sinks { lindex $sink 0 }]]
    set leaves [llength [lsort -unique [lmap sink $sinks { lindex $sink 1 }]]]
    set mins [lmap sink $sinks { lindex $sink 2 }]
    set maxes [lmap sink $sinks { lindex $sink 3 }]
    lappend all_min {*}$mins
    lappend all_max {*}$maxes
    regsub {_clone[0-9]+$} $clone {} gate
    puts $report [format "%-48s %-40s %9d %6d %7s %8.1f %8.1f" $clone $gate [llength $sinks] $leaves \
        [join $stages /] [tcl::mathfunc::min {*}$mins] [tcl::mathfunc::max {*}$maxes]]
}
set latency_min [tcl::mathfunc::min {*}$all_min]
set latency_max [tcl::mathfunc::max {*}$all_max]
set late_min [tcl::mathfunc::min {*}$all_max]
set counts {gates 0 buffers 0}
set areas {gates 0.0 buffers 0.0}
foreach inst [dict keys $tree_cells] {
    set master [$inst getMaster]
    set kind [expr {[string match $clock_gate_pattern [$master getName]] ? "gates" : "buffers"}]
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
}
puts $report ""
puts $report [format "register clock pins %d, clock gates %d (%.1f um2), clock buffers %d (%.1f um2)" $reached \
    [dict get $counts gates] [dict get $areas gates] [dict get $counts buffers] [dict get $areas buffers]]
puts $report [format "latency %.1f to %.1f ps (early to late)" $latency_min $latency_max]
puts $report [format "skew %.1f ps between registers with common path pessimism removed" [pair_skew $clock_paths 1]]
puts $report [format "spread %.1f ps of late arrivals, %.1f ps from early min to late max" \
    [expr {$latency_max - $late_min}] [expr {$latency_max - $latency_min}]]
close $report
puts "wrote $report_file"
