foreach variable {FLAT_CORNER FLAT_MODE FLAT_DB FLAT_JOINS FLAT_REPORT FLAT_WORK FLAT_LEVEL_PAIRS FLAT_LEVEL_COUPLED_FF} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "flat coupling: $variable is not set"
    }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set db_file $::env(FLAT_DB)
set joins_file $::env(FLAT_JOINS)
set report_file $::env(FLAT_REPORT)
set out_dir $::env(FLAT_WORK)
set level_pairs $::env(FLAT_LEVEL_PAIRS)
set level_coupled $::env(FLAT_LEVEL_COUPLED_FF)
set control [expr {[info exists ::env(FLAT_EXTRACT_ONLY)] && $::env(FLAT_EXTRACT_ONLY)}]
set trust_report [expr {[info exists ::env(FLAT_TRUST)] ? $::env(FLAT_TRUST) : ""}]
set reference [expr {[info exists ::env(FLAT_REFERENCE)] ? $::env(FLAT_REFERENCE) : ""}]
set straps_reference [expr {[info exists ::env(FLAT_STRAPS_REFERENCE)] ? $::env(FLAT_STRAPS_REFERENCE) : ""}]
set reference_tile [expr {[info exists ::env(FLAT_REFERENCE_TILE)] ? $::env(FLAT_REFERENCE_TILE) : "u_tile0"}]
set level flat
set drop_net ""
if {$corner ni {ss ff} || $mode ni {func shift}} {
    error "flat coupling: corner '$corner' or mode '$mode' unknown"
}
file delete $report_file
file mkdir $out_dir

set script_dir [file dirname [info script]]
source [file join $script_dir .. flow common platform.tcl]
source [file join $script_dir .. flow common layout.tcl]
set sdc_file constraints/age_top/func.sdc
set shift_sdc_file constraints/age_top/shift.sdc
set libraries [concat [cell_libraries $corner] [list $sram_lib]]
foreach file [list $db_file $joins_file $sdc_file $shift_sdc_file $rcx_rules {*}$libraries] {
    if {![file isfile $file]} {
        error "flat coupling: $file is missing"
    }
}

foreach file $libraries {
    read_liberty $file
}
if {[file extension $db_file] eq ".def"} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $sram_lef
    read_def $db_file
} else {
    read_db $db_file
}
# trials of cures edit the flat layout before it is timed
if {[info exists ::env(FLAT_EDITS)] && $::env(FLAT_EDITS) ne ""} {
    source $::env(FLAT_EDITS)
}
set ::clock_tree_built 1
read_sdc $sdc_file
source $layer_rc_tcl
extract_parasitics -ext_model_file $rcx_rules -for_timing -pairs

with_output_to_variable text { report_net_couplings }
if {![regexp {(\d+) of (\d+) nets have their couplings listed, (\d+) in all} $text -> coupled_nets nets pairs]
    || ![regexp {Wires have ([0-9.]+) fF, coupled ([0-9.]+)} $text -> wire_cap coupled_cap]} {
    error "flat coupling: no coupling was extracted: [string trim $text]"
}

# The top's fill over the tiles takes part of the coupling between the tiles'
# own wires, so only the control without that fill must reach the levels'
# sums. The flat layout itself is trusted through the control's verdict.
set trust {}
if {$control} {
    if {$pairs < $level_pairs} {
        lappend trust "pairs $pairs below the levels' $level_pairs"
    }
    if {$coupled_cap < $level_coupled} {
        lappend trust [format "coupled %.1f fF below the levels' %.1f fF" $coupled_cap $level_coupled]
    }
} elseif {$trust_report eq "" || ![file isfile $trust_report]} {
    lappend trust "no control verdict[expr {$trust_report eq "" ? "" : " in $trust_report"}]"
} else {
    set channel [open $trust_report]
    set trust_lines [split [string trim [read $channel]] \n]
    close $channel
    set trust_verdict [lindex $trust_lines end]
    if {[regexp {^FAIL flat trust [^:]*: (.*)$} $trust_verdict -> reason]} {
        lappend trust "control $reason"
    } elseif {![regexp {^PASS flat trust } $trust_verdict]} {
        lappend trust "no control verdict in $trust_report"
    }
}
set check_name [expr {$control ? "flat trust $corner" : "flat coupling $corner $mode"}]

# the figures are written at once, so that a session that cannot go on still
# shows them and fails
set channel [open $report_file w]
puts $channel [format "extraction in one session: %d pairs, coupled %.1f fF; levels %d pairs, coupled %.1f fF" \
    $pairs $coupled_cap $level_pairs $level_coupled]
puts $channel [format "FAIL %s: not timed yet%s" $check_name [expr {[llength $trust] ? "; [join $trust {; }]" : ""}]]
close $channel

# tile pins by flat net
set tile_pin_net {}
set channel [open $joins_file]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 2 || [string match "tile_pin*" $line]} {
        continue
    }
    dict set tile_pin_net [lindex $fields 0] [lindex $fields 1]
}
close $channel
if {![dict size $tile_pin_net]} {
    error "flat coupling: no tile pin in $joins_file"
}
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

proc group_nets {pattern} {
    set nets {}
    foreach tile $::tiles {
        foreach pin [dict keys [dict filter $::tile_pin_net key $tile/$pattern]] {
            set net [get_nets -quiet [list [dict get $::tile_pin_net $pin]]]
            if {$net eq ""} {
                error "flat coupling: net [dict get $::tile_pin_net $pin] of $pin is not in the design"
            }
            dict set nets $tile [concat [expr {[dict exists $nets $tile] ? [dict get $nets $tile] : {}}] $net]
        }
    }
    if {[dict size $nets] != [llength $::tiles]} {
        error "flat coupling: tile pins $pattern are not joined in every tile"
    }
    return $nets
}

proc top_registers {pattern} {
    set found {}
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        if {[string first / $name] < 0 && [string match $pattern $name]} {
            lappend found $cell
        }
    }
    if {![llength $found]} {
        error "flat coupling: no register matches $pattern"
    }
    return $found
}

# groups: name, direction, start registers in the top, tile pins
set groups {}
if {$mode eq "func"} {
    lappend groups \
        stall in [top_registers {u_feeder.stall_q*}] feed_stall \
        first in [top_registers {u_feeder.first_q*}] feed_first \
        last in [top_registers {u_feeder.last_q*}] feed_last \
        weight in [top_registers {u_feeder.wgt_q*}] {feed_wgt\[*\]} \
        activation in [top_registers {u_feeder.act_q*}] {feed_act\[*\]} \
        reset in [top_registers {u_rst_sync.stage3_q*}] rst_n \
        read in [top_registers {u_drain.read_q*}] drain_read \
        address in [top_registers {u_drain.addr_q*}] {drain_addr\[*\]} \
        drain out {} {drain_data\[*\]}
} else {
    # scan_en is held by case analysis in both modes, so its hops are timed
    # from the port with the case lifted
    lappend groups \
        scan_in in {} {scan_in\[*\]} \
        scan_out out {} {scan_out\[*\]}
}

# the worst path to each end of a group, per tile: {end slack crpr start}
proc group_ends {direction starts nets_by_tile side} {
    set ends {}
    foreach tile $::tiles {
        set search [list -through [dict get $nets_by_tile $tile] -path_delay $side \
            -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        if {[llength $starts]} {
            set search [list -from $starts {*}$search]
        }
        foreach end [find_timing_paths {*}$search] {
            set pin [get_full_name [$end pin]]
            set slack [sta::time_sta_ui [$end slack]]
            set key $tile,$pin
            if {[dict exists $ends $key] && [lindex [dict get $ends $key] 1] <= $slack} {
                continue
            }
            dict set ends $key [list $pin $slack [sta::time_sta_ui [$end check_crpr]] [get_full_name [$end startpoint]]]
        }
    }
    return $ends
}

proc worst_end {ends} {
    set worst ""
    dict for {key row} $ends {
        if {$worst eq "" || [lindex $row 1] < [lindex $worst 1]} {
            set worst $row
        }
    }
    return $worst
}

proc time_groups {label} {
    foreach {group direction starts pattern} $::groups {
        set nets [group_nets $pattern]
        foreach side {max min} {
            set ends [group_ends $direction $starts $nets $side]
            if {![dict size $ends]} {
                error "flat coupling: no $side path through the $group group"
            }
            dict set ::group_results $group $side $label $ends
        }
    }
}

# the tile-internal path of the reference: its data delay, from the launching
# clock pin to the end, with the estimate
proc reference_delay {start end} {
    set clock_pin [get_pins $start/CLK]
    set paths [find_timing_paths -from $clock_pin -to [get_pins $end] -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        error "flat coupling: no path from $start to $end"
    }
    return [expr {[sta::time_sta_ui [[lindex $paths 0] data_arrival_time]] - [get_property $clock_pin arrival_max_rise]}]
}

set aim {-share 1 -early 1 -stacks 0 -ports 0 -pins 0 -cover 1}

# The term for gates whose inputs switch together goes by each session's
# windows, which differ between the tile alone and the flat design, so the
# reference path is timed without it here and in the tile's sessions.
set reference_line ""
if {$reference ne "" && $mode eq "func"} {
    if {![file isfile $reference]} {
        error "flat coupling: $reference is missing"
    }
    set channel [open $reference]
    lassign [split [string trim [read $channel]] \t] reference_start reference_end reference_figure reference_plain_figure
    close $channel
    set_joint_inputs 0
    set_signoff_aim -coupling 2 {*}$aim
    set flat_figure [reference_delay $reference_tile/$reference_start $reference_tile/$reference_end]
    set_signoff_aim -coupling 1 {*}$aim
    set reference_plain [reference_delay $reference_tile/$reference_start $reference_tile/$reference_end]
    set_joint_inputs 1
    set reference_line [format "tile-internal path in %s from %s to %s: data delay %.1f ps here, %.1f ps in the tile alone (%+.1f ps); without coupling %.1f and %.1f ps (%+.1f ps)" \
        $reference_tile $reference_start $reference_end $flat_figure $reference_figure [expr {$flat_figure - $reference_figure}] \
        $reference_plain $reference_plain_figure [expr {$reference_plain - $reference_plain_figure}]]
}

# the control gives its extraction and the reference path against the tile
# with the top's straps over it, both without coupling
if {$control} {
    set lines {}
    lappend lines [format "control %s: %d pairs, wires %.1f fF, coupled %.1f fF" $db_file $pairs $wire_cap $coupled_cap]
    lappend lines [format "sum of the levels: %d pairs (%+.2f %%), coupled %.1f fF (%+.2f %%)" $level_pairs \
        [expr {100.0 * ($pairs - $level_pairs) / $level_pairs}] $level_coupled [expr {100.0 * ($coupled_cap - $level_coupled) / $level_coupled}]]
    if {$reference_line eq ""} {
        lappend trust "no tile-internal reference path"
    } else {
        lappend lines $reference_line
    }
    if {$straps_reference eq "" || ![file isfile $straps_reference]} {
        lappend trust "no timing of the tile with the top's straps[expr {$straps_reference eq "" ? "" : " in $straps_reference"}]"
    } elseif {$reference_line ne ""} {
        set channel [open $straps_reference]
        lassign [split [string trim [read $channel]] \t] straps_start straps_end straps_plain straps_def
        close $channel
        if {$straps_start ne $reference_start || $straps_end ne $reference_end} {
            lappend trust "the tile with the top's straps was timed on another path, $straps_start to $straps_end"
        } else {
            set difference [expr {$reference_plain - $straps_plain}]
            lappend lines [format "the same path without coupling: %.1f ps here, %.1f ps in the tile with the top's straps over %s (%s), %+.1f ps, limit 1.0 ps" \
                $reference_plain $straps_plain $reference_tile $straps_def $difference]
            if {abs($difference) > 1.0} {
                lappend trust [format "the reference path differs by %+.1f ps from the tile with the top's straps" $difference]
            }
        }
    }
    lappend lines ""
    if {[llength $trust]} {
        lappend lines "FAIL $check_name: [join $trust {; }]"
    } else {
        lappend lines [format "PASS %s: pairs %+.2f %%, coupled %+.2f %% against the levels, reference path %+.1f ps" $check_name \
            [expr {100.0 * ($pairs - $level_pairs) / $level_pairs}] \
            [expr {100.0 * ($coupled_cap - $level_coupled) / $level_coupled}] $difference]
    }
    set channel [open $report_file w]
    puts $channel [join $lines \n]
    close $channel
    puts [lindex $lines end]
    exit [expr {[llength $trust] ? 1 : 0}]
}

set group_results {}
if {$mode eq "shift"} {
    read_sdc $shift_sdc_file
    unset_case_analysis [get_ports scan_en]
    lappend groups scan_en in {} scan_en
}
set_signoff_aim -coupling 1 {*}$aim
time_groups plain
set_signoff_aim -coupling 2 {*}$aim
time_groups data

# clock nets with their coupling, windowed; the session ends in that reading
source [file join $script_dir clock_coupling_core.tcl]
time_groups clock

# setup takes no credit for the coupling on the shared clock path
proc corrected_setup {ends files largest_move} {
    set rows [lsort -real -index 1 [dict values $ends]]
    read_spef -max [lindex $files 0]
    read_spef -min [lindex $files 1]
    set worst ""
    foreach row $rows {
        lassign $row pin slack crpr start
        if {$worst ne "" && $slack - $largest_move >= [lindex $worst 1]} {
            break
        }
        set from [get_pins -quiet $start]
        if {$from eq ""} {
            set from [get_ports $start]
        }
        set to [get_pins -quiet $pin]
        if {$to eq ""} {
            set to [get_ports $pin]
        }
        set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
        if {![llength $paths]} {
            error "flat coupling: the path from $start to $pin cannot be timed again"
        }
        set plain_crpr [sta::time_sta_ui [[lindex $paths 0] check_crpr]]
        set corrected [expr {$slack - max(0.0, $crpr - $plain_crpr)}]
        if {$worst eq "" || $corrected < [lindex $worst 1]} {
            set worst [list $pin $corrected $start]
        }
    }
    read_spef -max [file join $::out_dir clock_late.spef]
    read_spef -min [file join $::out_dir clock_early.spef]
    return $worst
}

# skew of the compute domain from the midpoint of early and late arrival
proc compute_skew {arrivals} {
    set low ""
    set high ""
    dict for {name values} $arrivals {
        if {[dict get $::sinks $name] ne "clk" || [string match {*u_ram/*} $name]} {
            continue
        }
        lassign $values late early
        set middle [expr {($late + $early) / 2.0}]
        if {$low eq "" || $middle < $low} {
            set low $middle
        }
        if {$high eq "" || $middle > $high} {
            set high $middle
        }
    }
    return [expr {$high - $low}]
}

set lines {}
lappend lines "flat timing with coupling at [string toupper $corner], $mode mode"
lappend lines "layout $db_file: the routed top with every tile's cells, wires, fill and supply merged in"
lappend lines [format "extraction in one session: %d of %d nets coupled, %d pairs; wires %.1f fF, coupled %.1f fF (%.1f %%)" \
    $coupled_nets $nets $pairs $wire_cap $coupled_cap [expr {100.0 * $coupled_cap / $wire_cap}]]
lappend lines [format "sum of the levels: %d pairs (%+.1f %%), coupled %.1f fF (%+.2f %%)" $level_pairs \
    [expr {100.0 * ($pairs - $level_pairs) / $level_pairs}] $level_coupled [expr {100.0 * ($coupled_cap - $level_coupled) / $level_coupled}]]
if {$trust_report ne "" && [file isfile $trust_report]} {
    lappend lines "control without the top's fill over the tiles ($trust_report): [lindex $trust_lines end]"
}
if {$reference_line ne ""} {
    lappend lines $reference_line
}
lappend lines "readings: plain (no coupling), data (the estimate with coupling), clock (the estimate and the clock nets' coupling by window)"
lappend lines "setup in the clock reading takes no credit for coupling on the shared clock path"
lappend lines ""

lassign [arrival_changes $before_arrivals $windowed_arrivals] late_worst early_worst over
set windowed_move [expr {[lindex $late_worst 0] + [lindex $early_worst 0]}]
lappend lines [format "clock arrival at %d sinks: largest late move %.1f ps (%s), early %.1f ps (%s); %d sinks move more than 6 ps" \
    [dict size $sinks] [lindex $late_worst 0] [lindex $late_worst 1] [lindex $early_worst 0] [lindex $early_worst 1] $over]
lappend lines [format "compute domain skew, midpoint of early and late: %.1f ps without the clock's coupling, %.1f ps with it" \
    [compute_skew $before_arrivals] [compute_skew $windowed_arrivals]]
# register ends beyond the groups, inside the tiles and in the top; port ends
# keep budgets that count from a mean arrival over the top's registers alone,
# so they are not read flat
proc worst_in {ends pattern} {
    set worst ""
    dict for {pin row} $ends {
        if {[string first / $pin] < 0 || ![regexp $pattern $pin]} {
            continue
        }
        if {$worst eq "" || [lindex $row 0] < [lindex $worst 1]} {
            set worst [list $pin [lindex $row 0]]
        }
    }
    return $worst
}
foreach {label setup_ends hold_ends} [list data $before_setup $before_hold clock $windowed_setup $windowed_hold] {
    foreach {place pattern} {tiles {^u_tile\d+/} top {^(?!u_tile\d+/)}} {
        set setup_worst [worst_in $setup_ends $pattern]
        set hold_worst [worst_in $hold_ends $pattern]
        lappend lines [format "register ends in the %s, %s reading: worst setup %.1f ps at %s, hold %.1f ps at %s" $place $label \
            [lindex $setup_worst 1] [lindex $setup_worst 0] [lindex $hold_worst 1] [lindex $hold_worst 0]]
    }
}
lappend lines ""

set failed {}
set checks [expr {$corner eq "ss" ? {max min} : {min}}]
lappend lines [format "%-10s %-6s %9s %9s %9s %6s %6s  %s" group check plain data clock ends misses "worst end (clock reading)"]
foreach {group direction starts pattern} $groups {
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set plain [worst_end [dict get $group_results $group $side plain]]
        set data [worst_end [dict get $group_results $group $side data]]
        set clock_ends [dict get $group_results $group $side clock]
        if {$side eq "max"} {
            set clock [corrected_setup $clock_ends [list [file join $out_dir clock_plain.spef] [file join $out_dir clock_plain.spef]] $windowed_move]
        } else {
            set clock [worst_end $clock_ends]
        }
        set judged [expr {$side in $checks || $mode eq "shift"}]
        set verdict [expr {!$judged ? "shown" : ([lindex $clock 1] < 0 ? "FAIL" : "PASS")}]
        if {$verdict eq "FAIL"} {
            lappend failed [format "%s %s %.1f ps" $group $check [lindex $clock 1]]
        }
        set misses 0
        dict for {key row} $clock_ends {
            if {[lindex $row 1] < 0} {
                incr misses
            }
        }
        lappend lines [format "%-10s %-6s %9.1f %9.1f %9.1f %6d %6d  %s from %s %s" $group $check [lindex $plain 1] [lindex $data 1] \
            [lindex $clock 1] [dict size $clock_ends] $misses [lindex $clock 0] [lindex $clock end] $verdict]
    }
}

set reasons $failed
if {[llength $trust]} {
    lappend reasons "trust short: [join $trust {; }]"
}
lappend lines ""
if {[llength $reasons]} {
    lappend lines "FAIL $check_name: [join $reasons {, }]"
} else {
    lappend lines "PASS $check_name: every group met, control trusted"
}
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [lindex $lines end]
exit [expr {[llength $reasons] ? 1 : 0}]
