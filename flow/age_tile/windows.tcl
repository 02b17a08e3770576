source [file join [file dirname [info script]] route_settings.tcl]
source [file join $flow_root common eco.tcl]

set windows_file [input_file WINDOWS_FILE [file join [file dirname [info script]] delivered_windows.tsv]]
set start [input_file WINDOWS_FROM eco]
set stage [input_file WINDOWS_TO windows]
set window_hooks [input_file WINDOWS_HOOKS ""]
# register ends that the report follows by name, the flat layout's misses
set watched [input_file WINDOWS_WATCH {g_shadow.shadow[734]$_DFF_P_/D g_shadow.shadow[222]$_DFF_P_/D}]
# A cure is kept only where SS setup keeps this much beyond the delay it adds,
# since the new wires are seen only after the route.
set setup_guard 10.0
set pad_margin 1.5
# more misses than this point at a wrong windows file rather than at the tile
set most_cures 200
set hold_cells_by_delay [lsort -dictionary $hold_cells]
set spacing_rule windows_spacing
foreach file [list $windows_file $window_hooks] {
    if {![file isfile $file]} {
        error "windows: $file is missing"
    }
}

# delivered windows
# One session times both corners, so each mode takes the earlier minimum and
# the later maximum of the two corners.
set windows {}
set widened {}
set channel [open $windows_file]
while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [string match corner\t* $line] || ![string length [string trim $line]]} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 9} {
        error "windows: unreadable line in $windows_file: $line"
    }
    lassign $fields corner mode port budget_min budget_max low high
    if {$corner ni {ss ff} || $mode ni {func shift}} {
        error "windows: corner '$corner' or mode '$mode' unknown in $windows_file"
    }
    if {$low > $budget_min || $high < $budget_max} {
        error "windows: the window of $port at $corner $mode is narrower than its budget ($low to $high against $budget_min to $budget_max)"
    }
    if {$low < $budget_min || $high > $budget_max} {
        dict set widened $mode $port 1
    }
    if {[dict exists $windows $mode $port]} {
        lassign [dict get $windows $mode $port] old_low old_high
        set low [expr {min($low, $old_low)}]
        set high [expr {max($high, $old_high)}]
    }
    dict set windows $mode $port [list $low $high]
}
close $channel

open_layout [file join $route_dir $start.odb]
set ::clock_tree_built 1
read_constraints
source $window_hooks
windows_extract

# every timed input port needs a window in each mode
foreach mode {func shift} {
    set missing {}
    foreach port [get_ports -filter "direction==input"] {
        set name [get_full_name $port]
        if {$name ne "clk" && $name ne $scan_enable_port && ![dict exists $windows $mode $name]} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        error "windows: no $mode window for [llength $missing] ports in $windows_file, [lrange $missing 0 4]"
    }
}

# The mode's constraints are read as sign-off reads them, so that the budgets
# and the reference register are those of sign-off, and the delivered windows
# then replace the port delays.
proc read_mode {mode delivered} {
    window_reading signoff
    if {$mode eq "func"} {
        read_constraints
    } else {
        read_sdc $::shift_sdc_file
    }
    if {$delivered} {
        set reference [dict get [lrange [at_mean_arrival clk] 2 end] -reference_pin]
        dict for {port window} [dict get $::windows $mode] {
            lassign $window low high
            set_input_delay -clock clk -reference_pin $reference -min $low [get_ports $port]
            set_input_delay -clock clk -reference_pin $reference -max $high [get_ports $port]
        }
    }
}

proc worst {corner side} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

# ends below zero: setup at SS, hold at SS and FF, {pin {slack corner}}
proc misses {} {
    set found {}
    foreach {corner side} {ss max ss min ff min} {
        foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0] {
            set pin [get_full_name [$end pin]]
            set slack [sta::time_sta_ui [$end slack]]
            if {![dict exists $found $side $pin] || $slack < [lindex [dict get $found $side $pin] 0]} {
                dict set found $side $pin [list $slack $corner]
            }
        }
    }
    return $found
}

proc end_slack {pin side corner} {
    set paths [find_timing_paths -to [get_pins $pin] -path_delay $side -scenes $corner -group_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc end_slacks {pins side corner} {
    set slacks {}
    foreach end [find_timing_paths -to [get_pins $pins] -path_delay $side -scenes $corner \
            -group_path_count [expr {[llength $pins] + 10}] -endpoint_path_count 1] {
        dict set slacks [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]
    }
    return $slacks
}

proc watched_slacks {} {
    set values {}
    foreach pin $::watched {
        if {[get_pins -quiet $pin] eq ""} {
            lappend values -
            continue
        }
        lappend values [format %.1f [end_slack $pin max ss]] [format %.1f [end_slack $pin min ff]]
    }
    return $values
}

# the figures of one reading in both modes, a row each:
# {mode setup_ss hold_ss hold_ff setup_ends hold_ends watched}
proc figures {reading delivered} {
    set rows {}
    foreach mode {func shift} {
        read_mode $mode $delivered
        window_reading $reading
        set found [misses]
        set setup_count [expr {[dict exists $found max] ? [dict size [dict get $found max]] : 0}]
        set hold_count [expr {[dict exists $found min] ? [dict size [dict get $found min]] : 0}]
        lappend rows [list $mode [worst ss max] [worst ss min] [worst ff min] $setup_count $hold_count [watched_slacks]]
    }
    return $rows
}

proc figure_line {label row} {
    lassign $row mode setup hold_ss hold_ff setup_count hold_count watched
    return [format "%-38s %-5s %9.1f %9.1f %9.1f %6d %6d  %s" $label $mode $setup $hold_ss $hold_ff \
        $setup_count $hold_count [join $watched " / "]]
}

set reports [file join $route_dir reports]
file mkdir $reports
set report [open [file join $reports $stage.rpt] w]
set header [format "%-38s %-5s %9s %9s %9s %6s %6s  %s" reading mode "setup SS" "hold SS" "hold FF" setup hold \
    "watched: setup SS / hold FF ([join $watched {, }])"]
puts $report "delivered windows from $windows_file"
foreach mode {func shift} {
    set count [expr {[dict exists $widened $mode] ? [dict size [dict get $widened $mode]] : 0}]
    puts $report "$mode: [dict size [dict get $windows $mode]] port windows, $count of them wider than the budget"
}
puts $report ""
puts $report "before, worst slack (ps) and ends below zero"
puts $report $header
foreach {label reading delivered} {
    "budgets, estimate" estimate 0
    "delivered, estimate" estimate 1
    "delivered, estimate without joint" no_joint 1
    "delivered, estimate without coupling" no_coupling 1
} {
    foreach row [figures $reading $delivered] {
        puts $report [figure_line $label $row]
    }
}

# ends that miss with the delivered windows, and the term that makes them
# miss: each is timed again with one term left out
set ends {}
foreach mode {func shift} {
    read_mode $mode 1
    window_reading estimate
    dict for {side rows} [misses] {
        dict for {pin row} $rows {
            lassign $row slack corner
            if {![dict exists $ends $side $pin] || $slack < [lindex [dict get $ends $side $pin] 0]} {
                dict set ends $side $pin [list $slack $corner $mode]
            }
        }
    }
}
set causes {}
foreach mode {func shift} {
    set groups {}
    dict for {side rows} $ends {
        dict for {pin row} $rows {
            lassign $row slack corner end_mode
            if {$end_mode eq $mode} {
                dict lappend groups [list $side $corner] $pin
            }
        }
    }
    if {![dict size $groups]} {
        continue
    }
    read_mode $mode 1
    set met {}
    foreach {reading term} {no_joint joint no_coupling coupling} {
        window_reading $reading
        dict for {key pins} $groups {
            lassign $key side corner
            dict for {pin without} [end_slacks $pins $side $corner] {
                if {$without >= 0} {
                    dict lappend met $pin $term
                }
            }
        }
    }
    dict for {key pins} $groups {
        lassign $key side corner
        foreach pin $pins {
            lassign [dict get $ends $side $pin] slack
            set cause [expr {[dict exists $met $pin] ? [join [dict get $met $pin] " or "] : "windows"}]
            dict set causes $side $pin [list $slack $corner $mode $cause]
        }
    }
}
set setup_ends [expr {[dict exists $causes max] ? [dict size [dict get $causes max]] : 0}]
set hold_ends [expr {[dict exists $causes min] ? [dict size [dict get $causes min]] : 0}]
puts $report ""
puts $report "ends below zero with the delivered windows: setup $setup_ends, hold $hold_ends"
dict for {side rows} $causes {
    dict for {pin row} $rows {
        lassign $row slack corner mode cause
        puts $report [format "  %-5s %-60s %8.1f ps %s %s, %s" [expr {$side eq "max" ? "setup" : "hold"}] $pin $slack \
            [string toupper $corner] $mode [expr {$cause eq "windows" ? "misses with both terms left out" : "meets without $cause"}]]
    }
}
if {$setup_ends + $hold_ends > $most_cures} {
    close $report
    error "windows: $setup_ends setup and $hold_ends hold ends miss with the delivered windows, more than $most_cures to cure"
}

# the larger drive of the same function and threshold, or nothing
proc larger_cell {inst} {
    set master [get_lib_cells -of_objects $inst]
    set name [get_name $master]
    regexp {_ASAP7_75t_[A-Z]+$} $name flavour
    set area [get_property $master area]
    set best ""
    foreach cell [sta::find_equiv_cells $master] {
        set other [get_name $cell]
        if {![string match *$flavour $other] || [get_property $cell area] <= $area} {
            continue
        }
        set usable 1
        foreach pattern $::dont_use {
            if {[string match $pattern $other]} {
                set usable 0
            }
        }
        if {$usable && ($best eq "" || [get_property $cell area] < [get_property $best area])} {
            set best $cell
        }
    }
    return $best
}

# the output pin and net of the stage on the path whose delay the term adds
# most to, from the path's arrivals with and without it
proc cause_stage {pin mode corner term} {
    read_mode $mode 1
    window_reading estimate
    set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay max -scenes $corner -group_path_count 1] 0]
    set points {}
    foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set edge rise
        if {abs([get_property $point_pin arrival_max_fall] - $arrival) < abs([get_property $point_pin arrival_max_rise] - $arrival)} {
            set edge fall
        }
        lappend points [list $point_pin $edge $arrival]
    }
    window_reading [expr {$term eq "joint" ? "no_joint" : "no_coupling"}]
    set best ""
    set best_gain 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from from_pin from_edge from_arrival
        lassign $to to_pin to_edge to_arrival
        if {[get_property $to_pin direction] ne "output" || [get_property $to_pin is_port]} {
            continue
        }
        set gain [expr {($to_arrival - $from_arrival) - ([get_property $to_pin arrival_max_$to_edge] - [get_property $from_pin arrival_max_$from_edge])}]
        if {$gain > $best_gain} {
            set best $to_pin
            set best_gain $gain
        }
    }
    window_reading estimate
    return [list $best $best_gain]
}

# cell area without taps, fillers and decaps, in um2
proc cell_area {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    return $area
}

proc spacing_rule {} {
    if {[[ord::get_db_block] findNonDefaultRule $::spacing_rule] eq "NULL"} {
        create_ndr -name $::spacing_rule -spacing *2
    }
    return $::spacing_rule
}

proc pad_delay {inst} {
    set input [get_pins -of_objects [get_cells $inst] -filter "direction==input"]
    set output [get_pins -of_objects [get_cells $inst] -filter "direction==output"]
    set delay ""
    foreach edge {rise fall} {
        set value [expr {[get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge]}]
        if {$delay eq "" || $value < $delay} {
            set delay $value
        }
    }
    return $delay
}

# cures
# Only ends that meet with one of the estimate's terms left out are cured
# here. An end that misses without both is the window's own, which the top
# must mend, since the tile keeps its budgets.
# Setup ends take a larger driver at the stage the term slows most, a buffer
# behind it where no larger cell exists, and twice the spacing on its net where
# coupling is the term. Hold ends take a delay cell at the end pin that covers
# their deficit, kept only where SS setup can pay for it.
set instances [eco_instances]
set nets [eco_nets]
set locations [eco_locations]
set area_before [cell_area]
global_route -start_incremental
set cured {}
set refused {}
set buffer_count 0
if {[dict exists $causes max]} {
    dict for {pin row} [dict get $causes max] {
        lassign $row slack corner mode cause
        if {$cause eq "windows"} {
            lappend refused [format "%s: setup %.1f ps misses without either term, from the windows alone" $pin $slack]
            continue
        }
        set term [expr {[string match *joint* $cause] ? "joint" : "coupling"}]
        lassign [cause_stage $pin $mode $corner $term] stage_pin gain
        if {$stage_pin eq ""} {
            lappend refused "$pin: no stage that the $term term slows"
            continue
        }
        set inst [get_cells -of_objects $stage_pin]
        set net [get_nets -of_objects $stage_pin]
        set cell [larger_cell $inst]
        if {$cell ne ""} {
            # port buffers are kept by dont_touch, and keep it once resized
            set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
            set kept [$db_inst isDoNotTouch]
            $db_inst setDoNotTouch 0
            set from [get_name [get_lib_cells -of_objects $inst]]
            replace_cell $inst $cell
            $db_inst setDoNotTouch $kept
            set action "[get_full_name $inst] $from -> [get_name $cell]"
        } else {
            set index [incr buffer_count]
            insert_buffer -net [get_full_name $net] -buffer_cell $port_buffer -buffer_name windows_buffer_$index \
                -net_name windows_net_$index
            set action "buffer windows_buffer_$index behind [get_full_name $inst]"
        }
        if {$term eq "coupling"} {
            [[ord::get_db_block] findNet [get_full_name $net]] setNonDefaultRule \
                [[ord::get_db_block] findNonDefaultRule [spacing_rule]]
            append action ", spacing *2 on [get_full_name $net]"
        }
        dict set cured $pin [format "setup %.1f ps (%s, %.1f ps at its stage): %s" $slack $term $gain $action]
    }
}

unset_dont_use $hold_cells
set pad_count 0
if {[dict exists $causes min]} {
    read_mode func 1
    window_reading estimate
    dict for {pin row} [dict get $causes min] {
        lassign $row slack corner mode cause
        if {$cause eq "windows"} {
            lappend refused [format "%s: hold %.1f ps at %s misses without either term, from the windows alone" $pin $slack [string toupper $corner]]
            continue
        }
        set end [get_pins $pin]
        if {[get_property $end is_register_clock] || [get_property $end direction] ne "input"} {
            lappend refused "$pin: not a data input"
            continue
        }
        set index [incr pad_count]
        set inst [insert_buffer -load_pins $end -buffer_cell [lindex $hold_cells_by_delay 0] \
            -buffer_name windows_hold_$index -net_name windows_hold_net_$index]
        foreach cell [lrange $hold_cells_by_delay 1 end] {
            set delay [pad_delay $inst]
            if {$delay ne "" && $delay >= -$slack + $pad_margin} {
                break
            }
            replace_cell $inst $cell
        }
        set setup [end_slack $pin max ss]
        if {$setup ne "" && $setup < $setup_guard} {
            remove_buffers [get_cells $inst]
            lappend refused [format "%s: hold %.1f ps, setup %.1f ps at SS after a pad" $pin $slack $setup]
            continue
        }
        dict set cured $pin [format "hold %.1f ps %s (%s): pad %s" $slack [string toupper $corner] $mode \
            [get_name [get_lib_cells -of_objects $inst]]]
    }
}
set_dont_use $hold_cells
end_window_readings
read_constraints

puts $report ""
puts $report "cured [dict size $cured] of [expr {$setup_ends + $hold_ends}] ends, refused [llength $refused]"
dict for {pin line} $cured {
    puts $report "  cure $pin: $line"
}
foreach line $refused {
    puts $report "  not cured $line"
}

# legalize the new and resized cells only
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $instances $name]
            && [dict get $instances $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set changes [eco_changes $instances $report]
set touched [eco_touched_nets $instances $nets [eco_moved_since $locations]]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts $report "nets rerouted [llength $touched]"

# incremental route
if {$changes} {
    set drc_report [file join $reports ${stage}_drc.rpt]
    detailed_route -or_seed $router_seed -output_drc $drc_report {*}[tool_options DRT_OPTIONS]
    set channel [open $drc_report]
    set violations [regexp -all {violation type} [read $channel]]
    close $channel
    puts $report "router violations $violations"
    if {$violations} {
        close $report
        error "windows: the route left $violations violations, see $drc_report"
    }
    windows_extract
}

# after: the delivered windows again, then the budgets alone
puts $report ""
puts $report "after, worst slack (ps) and ends below zero"
puts $report $header
set limits {}
foreach {label reading delivered} {
    "delivered, estimate" estimate 1
    "budgets, estimate" estimate 0
    "budgets, sign-off" signoff 0
} {
    foreach row [figures $reading $delivered] {
        puts $report [figure_line $label $row]
        lassign $row mode setup hold_ss hold_ff
        if {$delivered} {
            continue
        }
        foreach {name value} [list "setup SS" $setup "hold SS" $hold_ss "hold FF" $hold_ff] {
            if {$value <= 0} {
                lappend limits [format "%s %s %s %.1f ps" $label $mode $name $value]
            }
        }
    }
}
end_window_readings

# the stage reports on the plain extraction, as the other stages do
read_constraints
extract_parasitics -ext_model_file $rcx_rules
set area_after [cell_area]
puts $report ""
puts $report [format "cells added %d, cell area %.1f um2 before and %.1f um2 after (%+.2f um2)" \
    [llength [lsearch -all -glob [dict keys [eco_instances]] windows_*]] $area_before $area_after [expr {$area_after - $area_before}]]
set verdict [expr {[llength $limits] ? "FAIL" : "PASS"}]
puts $report [format "%s windows pass: %d setup and %d hold ends below zero with the delivered windows, %d cured; with the budgets alone %s" \
    $verdict $setup_ends $hold_ends [dict size $cured] [expr {[llength $limits] ? "missed: [join $limits {, }]" : "every limit met"}]]
close $report

set channel [open [file join $reports $stage.rpt]]
puts [read $channel]
close $channel
if {[llength $limits]} {
    error "windows: the tile's limits are missed with its budgets"
}
report_stage $stage
save_layout $stage
