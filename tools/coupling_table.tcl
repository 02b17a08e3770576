foreach variable {COUPLING_LEVEL COUPLING_CORNER COUPLING_REPORT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "coupling table: $variable is not set"
    }
}
set level $::env(COUPLING_LEVEL)
set corner $::env(COUPLING_CORNER)
set report_file $::env(COUPLING_REPORT)
set path_classes [expr {[info exists ::env(COUPLING_PATHS)] ? $::env(COUPLING_PATHS) : 8}]
if {$level ni {age_tile age_top}} {
    error "coupling table: COUPLING_LEVEL is '$level', not age_tile or age_top"
}
# setup is judged at the slow corner, hold at the fast one
switch -- $corner {
    ss { set side max; set check setup }
    ff { set side min; set check hold }
    default { error "coupling table: COUPLING_CORNER is '$corner', not ss or ff" }
}
file delete $report_file
lappend auto_path /usr/share/tcltk
package require json

source [file join [file dirname [info script]] .. flow $level route_settings.tcl]
set db_file [file join $route_dir final.odb]
set def_file [file join $route_dir final.def]
foreach file [list $db_file $def_file $sdc_file $rcx_rules] {
    if {![file isfile $file]} {
        error "coupling table: $file is missing"
    }
}

open_layout $db_file $corner
set ::clock_tree_built 1
read_constraints
extract_parasitics -ext_model_file $rcx_rules -for_timing -pairs
set aim {-share 1 -early 1 -stacks 0 -ports 0 -pins 0 -cover 1}

# routed segments by net from the DEF: {layer x1 y1 x2 y2} in microns
proc read_def_segments {file} {
    set channel [open $file]
    set in_nets 0
    set segments {}
    set net ""
    while {[gets $channel line] >= 0} {
        if {!$in_nets} {
            if {[regexp {^NETS } $line]} {
                set in_nets 1
            } elseif {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
                set scale [expr {1.0 / $units}]
            }
            continue
        }
        if {[regexp {^END NETS} $line]} {
            break
        }
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            set net [string map {\\ {}} $name]
            continue
        }
        if {[regexp {(?:ROUTED|NEW) (M\d+) \( (\d+) (\d+) \) \( (\S+) (\S+) \)} $line -> layer x1 y1 x2 y2]} {
            if {$x2 eq "*"} { set x2 $x1 }
            if {$y2 eq "*"} { set y2 $y1 }
            dict lappend segments $net [list $layer [expr {$x1 * $scale}] [expr {$y1 * $scale}] \
                [expr {$x2 * $scale}] [expr {$y2 * $scale}]]
        }
    }
    close $channel
    if {![info exists scale] || ![dict size $segments]} {
        error "coupling table: no routed segments in $file"
    }
    return $segments
}
set segments [read_def_segments $def_file]

proc dict_add {name key value} {
    upvar 1 $name table
    if {[dict exists $table $key]} {
        set value [expr {[dict get $table $key] + $value}]
    }
    dict set table $key $value
}

proc net_lengths {net} {
    set lengths {}
    if {![dict exists $::segments $net]} {
        return $lengths
    }
    foreach segment [dict get $::segments $net] {
        lassign $segment layer x1 y1 x2 y2
        dict_add lengths $layer [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    return $lengths
}

proc main_layer {lengths} {
    set best "-"
    set most 0
    dict for {layer length} $lengths {
        if {$length > $most} {
            set most $length
            set best $layer
        }
    }
    return $best
}

# length over which two nets run side by side on one layer, within two tracks
set pitches {M1 0.036 M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064}
proc parallel_run {victim aggressor} {
    set runs {}
    if {![dict exists $::segments $victim] || ![dict exists $::segments $aggressor]} {
        return $runs
    }
    foreach a [dict get $::segments $victim] {
        lassign $a layer ax1 ay1 ax2 ay2
        if {![dict exists $::pitches $layer]} continue
        set reach [expr {2.05 * [dict get $::pitches $layer]}]
        foreach b [dict get $::segments $aggressor] {
            lassign $b layer_b bx1 by1 bx2 by2
            if {$layer_b ne $layer} continue
            if {$ay1 == $ay2 && $by1 == $by2 && $ax1 != $ax2 && $bx1 != $bx2} {
                if {abs($ay1 - $by1) > $reach} continue
                set overlap [expr {min(max($ax1,$ax2), max($bx1,$bx2)) - max(min($ax1,$ax2), min($bx1,$bx2))}]
            } elseif {$ax1 == $ax2 && $bx1 == $bx2 && $ay1 != $ay2 && $by1 != $by2} {
                if {abs($ax1 - $bx1) > $reach} continue
                set overlap [expr {min(max($ay1,$ay2), max($by1,$by2)) - max(min($ay1,$ay2), min($by1,$by2))}]
            } else {
                continue
            }
            if {$overlap > 0} {
                dict_add runs $layer $overlap
            }
        }
    }
    return $runs
}

# couplings of one net: total, coupled and the aggressors by capacitance
proc net_couplings {net} {
    with_output_to_variable text { report_net_couplings $net }
    if {![regexp {Net \S+: ([0-9.]+) fF, coupled ([0-9.]+)} $text -> total coupled]} {
        return {}
    }
    set aggressors {}
    foreach line [split $text \n] {
        if {[regexp {^  (\S+) ([0-9.]+)$} $line -> name cap]} {
            lappend aggressors [list [string map {\\ {}} $name] $cap]
        }
    }
    return [list $total $coupled [lsort -real -decreasing -index 1 $aggressors]]
}

proc net_driver {net} {
    set pins [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $pins]} {
        set pin [lindex $pins 0]
        return [list [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]]
    }
    set ports [get_ports -quiet -of_objects [get_nets $net]]
    if {[llength $ports]} {
        return [list [get_full_name [lindex $ports 0]] port]
    }
    return {- -}
}

# the window in which a net's driver switches: {earliest latest} in ps
proc net_window {net} {
    set driver [lindex [net_driver $net] 0]
    set object [get_pins -quiet $driver]
    if {![llength $object]} {
        set object [get_ports -quiet $driver]
    }
    if {![llength $object]} {
        return {}
    }
    set times {}
    foreach property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall} {
        set value [get_property $object $property]
        if {[string is double -strict $value] && abs($value) < 1e6} {
            lappend times $value
        }
    }
    if {![llength $times]} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc windows_meet {first second} {
    if {![llength $first] || ![llength $second]} {
        return "-"
    }
    set period $::clock_period
    # windows are compared within one clock period
    foreach shift [list 0 $period -$period] {
        if {[lindex $first 0] <= [lindex $second 1] + $shift && [lindex $second 0] + $shift <= [lindex $first 1]} {
            return yes
        }
    }
    return no
}

proc end_class {pin} {
    set name [regsub -all {\[\d+\]} $pin {[*]}]
    set name [regsub -all {\$_[A-Z_]+_} $name {}]
    return $name
}

proc end_slacks {side} {
    set ends {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_full_name [$end pin]]
        set slack [sta::time_sta_ui [$end slack]]
        if {[dict exists $ends $pin] && [lindex [dict get $ends $pin] 0] <= $slack} {
            continue
        }
        dict set ends $pin [list $slack [get_full_name [$end startpoint]]]
    }
    if {![dict size $ends]} {
        error "coupling table: no $side path ends can be read"
    }
    return $ends
}

# one path as a list of points {pin cell net arrival} in ps
proc path_points {arguments} {
    with_output_to_variable text { report_checks {*}$arguments -format json -fields {net} -digits 3 }
    set data [json::json2dict $text]
    set checks [dict get $data checks]
    if {![llength $checks]} {
        error "coupling table: no path for $arguments"
    }
    set check [lindex $checks 0]
    set points {}
    set source [dict get $check source_path]
    # the launching register's clock pin, so that its clock-to-output counts as a stage
    if {[dict exists $check source_clock_path] && [llength [dict get $check source_clock_path]]} {
        set clock_pin [lindex [dict get $check source_clock_path] end]
        set first [lindex $source 0]
        if {[dict get $clock_pin pin] ne [dict get $first pin]
                && [dict get $clock_pin instance] ne "" && [dict get $clock_pin instance] eq [dict get $first instance]} {
            set source [linsert $source 0 $clock_pin]
        }
    }
    foreach point $source {
        set net [expr {[dict exists $point net] ? [dict get $point net] : "-"}]
        lappend points [list [dict get $point pin] [dict get $point cell] $net [expr {[dict get $point arrival] * 1e12}]]
    }
    set capture {}
    if {[dict exists $check target_clock_path]} {
        set capture [dict get [lindex [dict get $check target_clock_path] end] arrival]
    }
    set launch {}
    if {[dict exists $check source_clock_path]} {
        set launch [dict get [lindex [dict get $check source_clock_path] end] arrival]
    }
    return [list $points [expr {[dict get $check slack] * 1e12}] $launch $capture]
}

proc set_coupling {factor} {
    set_signoff_aim -coupling $factor {*}$::aim
}

set clock_period [get_property [lindex [all_clocks] 0] period]

foreach factor {1 2} {
    set_coupling $factor
    set ends($factor) [end_slacks $side]
}

# misses with coupling, by the class of their end
set classes {}
dict for {pin with} $ends(2) {
    set slack [lindex $with 0]
    if {$slack >= 0} continue
    set without [expr {[dict exists $ends(1) $pin] ? [lindex [dict get $ends(1) $pin] 0] : "nan"}]
    set class [end_class $pin]
    if {![dict exists $classes $class]} {
        dict set classes $class [list 0 $slack $without $pin [lindex $with 1]]
    }
    lassign [dict get $classes $class] count worst worst_without worst_pin worst_start
    incr count
    if {$slack < $worst} {
        set worst $slack
        set worst_without $without
        set worst_pin $pin
        set worst_start [lindex $with 1]
    }
    dict set classes $class [list $count $worst $worst_without $worst_pin $worst_start]
}
set class_rows {}
dict for {class row} $classes {
    lappend class_rows [list $class {*}$row]
}
set class_rows [lsort -real -index 2 $class_rows]

set lines {}
lappend lines "coupling table of $level, $check at [string toupper $corner], func mode, period $clock_period ps"
lappend lines "database $db_file, wires from $def_file, extraction $rcx_rules with couplings by net pair"
lappend lines "timing: the estimate with every factor but coupling neutral, coupling counted once (without) and twice (with)"
set misses [llength [lmap {pin with} $ends(2) { if {[lindex $with 0] < 0} { set pin } else continue }]]
lappend lines "ends timed [dict size $ends(2)], missing with coupling $misses, in [llength $class_rows] classes"
lappend lines ""
lappend lines "misses by class of end (slack in ps; the worst end's slack without coupling beside it)"
lappend lines [format "%-60s %6s %9s %9s  %s" class ends with without "start of the worst"]
foreach row $class_rows {
    lassign $row class count worst without pin start
    lappend lines [format "%-60s %6d %9.1f %9s  %s" $class $count $worst \
        [expr {[string is double -strict $without] ? [format %.1f $without] : "-"}] [end_class $start]]
}

# the worst path of each class, stage by stage
foreach row [lrange $class_rows 0 [expr {$path_classes - 1}]] {
    lassign $row class count worst without pin start
    set_coupling 2
    lassign [path_points [list -path_delay $side -to $pin]] points_with slack_with launch_with capture_with
    set throughs {}
    foreach point [lrange $points_with 1 end-1] {
        lappend throughs -through [lindex $point 0]
    }
    set_coupling 1
    lassign [path_points [list -path_delay $side -from [lindex $points_with 0 0] {*}$throughs -to $pin]] \
        points_without slack_without launch_without capture_without
    set_coupling 2
    set arrival_without {}
    foreach point $points_without {
        dict set arrival_without [lindex $point 0] [lindex $point 3]
    }

    lappend lines ""
    lappend lines "class $class: worst end $pin, slack [format %.1f $slack_without] -> [format %.1f $slack_with] ps"
    if {[llength $launch_with] && [llength $launch_without] && [llength $capture_with] && [llength $capture_without]} {
        lappend lines [format "  launch clock %.1f -> %.1f ps, capture clock %.1f -> %.1f ps" \
            [expr {$launch_without * 1e12}] [expr {$launch_with * 1e12}] \
            [expr {$capture_without * 1e12}] [expr {$capture_with * 1e12}]]
    }
    lappend lines [format "  %-44s %-22s %8s %8s %8s %8s" pin cell "cell w/o" "with" "wire w/o" "with"]
    set previous {}
    set stage_rows {}
    foreach point $points_with {
        lassign $point name cell net arrival
        if {![dict exists $arrival_without $name]} {
            lappend lines [format "  %-44s %-22s (not on the path without coupling)" $name $cell]
            set previous {}
            continue
        }
        set before [dict get $arrival_without $name]
        if {[llength $previous]} {
            lassign $previous previous_name previous_cell previous_net previous_arrival previous_before
            set step_with [expr {$arrival - $previous_arrival}]
            set step_without [expr {$before - $previous_before}]
            set same_cell [expr {[file dirname $name] eq [file dirname $previous_name] && [file dirname $name] ne "."}]
            if {$same_cell} {
                lappend lines [format "  %-44s %-22s %8.1f %8.1f" $name $cell $step_without $step_with]
            } else {
                lappend lines [format "  %-44s %-22s %8s %8s %8.1f %8.1f" $name $cell "" "" $step_without $step_with]
            }
            lappend stage_rows [list $net [expr {$step_with - $step_without}]]
        } else {
            lappend lines [format "  %-44s %-22s" $name $cell]
        }
        set previous [list $name $cell $net $arrival $before]
    }

    # the nets of the path with the largest change of delay
    set net_delta {}
    foreach stage $stage_rows {
        lassign $stage net delta
        if {$net eq "-"} continue
        dict_add net_delta $net $delta
    }
    # later edges hurt setup, earlier ones hold
    set ranked [lsort -real [expr {$side eq "max" ? "-decreasing" : "-increasing"}] -stride 2 -index 1 $net_delta]
    lappend lines "  nets whose stage delay moves most against the check (driver's cell and wire together):"
    foreach {net delta} [lrange $ranked 0 5] {
        set couplings [net_couplings $net]
        if {![llength $couplings]} {
            lappend lines [format "    %-36s %+7.1f ps, no couplings" $net $delta]
            continue
        }
        lassign $couplings total coupled aggressors
        set lengths [net_lengths $net]
        set length [expr [join [concat 0 [dict values $lengths]] +]]
        lassign [net_driver $net] driver driver_cell
        set fanout [llength [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]]
        lappend lines [format "    %-36s %+7.1f ps, %.2f fF, coupled %.0f %%, %.1f um mostly %s, fanout %d, driver %s (%s)" \
            $net $delta $total [expr {$total > 0 ? 100.0 * $coupled / $total : 0}] $length [main_layer $lengths] \
            $fanout $driver $driver_cell]
        set window [net_window $net]
        foreach aggressor [lrange $aggressors 0 1] {
            lassign $aggressor name cap
            if {![string is double -strict $cap]} { error "coupling table: cannot read aggressor {$aggressor} of $net" }
            set runs [parallel_run $net $name]
            set run_layer [main_layer $runs]
            set run [expr {$run_layer eq "-" ? 0 : [dict get $runs $run_layer]}]
            lappend lines [format "      aggressor %-34s %.2f fF, %s, side by side %.1f um, windows meet %s" \
                $name $cap [main_layer [net_lengths $name]] $run \
                [windows_meet $window [net_window $name]]]
        }
    }
}

# the compute clock trees: coupled share and the arrival at every register
set clock_nets {}
foreach net [get_nets *] {
    set name [get_full_name $net]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set clock_driver 0
    foreach driver $drivers {
        set ref [get_property [get_cells -of_objects $driver] ref_name]
        if {[regexp {^ICG} $ref] || [regexp {^clkbuf|^clkload} [get_full_name [get_cells -of_objects $driver]]]} {
            set clock_driver 1
        }
    }
    if {$clock_driver || $name eq "clk"} {
        lappend clock_nets $name
    }
}
set clock_total 0.0
set clock_coupled 0.0
foreach net $clock_nets {
    set couplings [net_couplings $net]
    if {[llength $couplings]} {
        set clock_total [expr {$clock_total + [lindex $couplings 0]}]
        set clock_coupled [expr {$clock_coupled + [lindex $couplings 1]}]
    }
}
# registers and memories, and at the top the tiles' clock pins
set clock_pins [concat [all_registers -clock clk -clock_pins] [get_pins -quiet u_tile*/clk]]
foreach factor {1 2} {
    set_coupling $factor
    foreach pin $clock_pins {
        set clock_arrival($factor,[get_full_name $pin]) [get_property $pin arrival_[expr {$side eq "max" ? "max" : "min"}]_rise]
    }
}
set values(1) {}
set values(2) {}
set worst_move 0.0
set worst_pin -
set over 0
foreach pin $clock_pins {
    set name [get_full_name $pin]
    if {![string is double -strict $clock_arrival(1,$name)] || ![string is double -strict $clock_arrival(2,$name)]
            || abs($clock_arrival(1,$name)) > 1e6 || abs($clock_arrival(2,$name)) > 1e6} continue
    lappend values(1) $clock_arrival(1,$name)
    lappend values(2) $clock_arrival(2,$name)
    set move [expr {$clock_arrival(2,$name) - $clock_arrival(1,$name)}]
    if {abs($move) > abs($worst_move)} {
        set worst_move $move
        set worst_pin $name
    }
    if {abs($move) > 6.0} {
        incr over
    }
}
if {![llength $values(1)]} {
    error "coupling table: no register clock arrival can be read"
}
lappend lines ""
lappend lines "compute clock tree"
lappend lines [format "  %d nets, %.1f fF of which coupled %.1f fF (%.1f %%)" [llength $clock_nets] $clock_total $clock_coupled \
    [expr {$clock_total > 0 ? 100.0 * $clock_coupled / $clock_total : 0}]]
foreach factor {1 2} label {without with} {
    set least [tcl::mathfunc::min {*}$values($factor)]
    set most [tcl::mathfunc::max {*}$values($factor)]
    set mean [expr {[tcl::mathop::+ {*}$values($factor)] / [llength $values($factor)]}]
    lappend lines [format "  %-8s coupling: %s arrival at %d register clock pins %.1f to %.1f ps, mean %.1f, spread %.1f ps" \
        $label $side [llength $values($factor)] $least $most $mean [expr {$most - $least}]]
}
lappend lines [format "  largest move of a register's clock arrival: %+.1f ps at %s; %d pins move over 6 ps" \
    $worst_move $worst_pin $over]
lappend lines ""
lappend lines [format "coupling table %s %s: %d ends miss %s with coupling in %d classes; clock arrival moves up to %.1f ps" \
    $level $corner $misses $check [llength $class_rows] [expr {abs($worst_move)}]]

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [lindex $lines end]
