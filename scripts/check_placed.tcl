set level $::env(CHECK_LEVEL)
source [file join flow $level settings.tcl]
source [file join $flow_root common scan.tcl]

proc microns {value} {
    expr {double($value) / $::dbu}
}

# A body that ends normally or returns passes with its result as the detail,
# and one that raises an error fails with it.
proc report_check {name body} {
    set code [catch {uplevel 1 $body} detail]
    if {$code == 1} {
        puts "FAIL $name: $detail"
        incr ::failures
    } else {
        puts "PASS $name: $detail"
    }
}

proc limit_from_file {key} {
    set file [file join signoff $::level.limits.toml]
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp "\n$key\\s*=\\s*\"(\[^\"\]+)\"" $text -> value]} {
        error "$file has no $key"
    }
    return $value
}

proc layer_number {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} {
        error "no layer $name"
    }
    return [$layer getRoutingLevel]
}

proc macros {{master ""}} {
    lmap inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {$master ne "" && [[$inst getMaster] getName] ne $master} continue
        set inst
    }
}

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# edge of the die that a port's pin touches, or "inside"
proc pin_edge {bterm} {
    set die [$::block getDieArea]
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} { return left }
    if {[$box xMax] == [$die xMax]} { return right }
    if {[$box yMin] == [$die yMin]} { return bottom }
    if {[$box yMax] == [$die yMax]} { return top }
    return inside
}

proc pin_layers {bterm} {
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    lsort -unique $layers
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {![llength $ports]} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary [lmap port $ports { get_name $port }]]
    }
    return $names
}

# signal ports on one edge in placed order, west to east or south to north
proc placed_order {edge} {
    set placed {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[pin_edge $bterm] ne $edge} continue
        set box [$bterm getBBox]
        set along [expr {$edge in {left right} ? [$box yMin] : [$box xMin]}]
        lappend placed [list [$bterm getName] $along]
    }
    lmap item [lsort -integer -index 1 $placed] { lindex $item 0 }
}

proc compare_order {edge expected} {
    set placed [placed_order $edge]
    foreach want $expected have $placed {
        if {$want ne $have} {
            error "$edge edge holds $have where $want belongs"
        }
    }
    return "[llength $expected] pins on the $edge edge in order"
}

# side of a macro that its signal pins are on
proc pin_side {macro} {
    set sums {0 0}
    set count 0
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lassign [center [$iterm getBBox]] x y
        lassign $sums sum_x sum_y
        set sums [list [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
        incr count
    }
    lassign $sums sum_x sum_y
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set box [$macro getBBox]
    set distances [list \
        left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}] \
        bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}]]
    lindex [lsort -real -stride 2 -index 1 $distances] 0
}

# side that a macro's pins must face: toward the spine, or toward the other
# SRAM of its shard buffer half across their shared pin channel
proc wanted_side {macro toward} {
    lassign [center [$macro getBBox]] x y
    if {$toward eq "spine"} {
        return [expr {$x < $::spine_x * $::dbu ? "right" : "left"}]
    }
    set name [$macro getName]
    if {![regexp {\.u_h\d_(lo|hi)\.} $name -> word]} {
        error "$name is no half of a shard buffer"
    }
    set other [expr {$word eq "lo" ? "hi" : "lo"}]
    regsub {(\.u_h\d_)(lo|hi)\.} $name "\\1$other." partner_name
    set partner [$::block findInst $partner_name]
    if {$partner eq "NULL"} {
        error "$name has no partner $partner_name"
    }
    lassign [center [$partner getBBox]] partner_x partner_y
    expr {$partner_x > $x ? "right" : "left"}
}

# widest gap between neighbouring hardened blocks, the spine left out
proc widest_channel {master} {
    set blocks [lmap inst [macros $master] { list $inst {*}[center [$inst getBBox]] }]
    set widest 0
    foreach item $blocks {
        lassign $item inst x y
        set box [$inst getBBox]
        set east ""
        set north ""
        foreach other $blocks {
            lassign $other other_inst other_x other_y
            set other_box [$other_inst getBBox]
            if {abs($other_y - $y) < 1 && $other_x > $x} {
                set gap [expr {[$other_box xMin] - [$box xMax]}]
                if {$east eq "" || $gap < $east} {
                    set east $gap
                }
            }
            if {abs($other_x - $x) < 1 && $other_y > $y} {
                set gap [expr {[$other_box yMin] - [$box yMax]}]
                if {$north eq "" || $gap < $north} {
                    set north $gap
                }
            }
        }
        set spine [expr {$::spine_x * $::dbu}]
        if {$east ne "" && !([$box xMax] < $spine && [$box xMax] + $east > $spine) && $east > $widest} {
            set widest $east
        }
        if {$north ne "" && $north > $widest} {
            set widest $north
        }
    }
    microns $widest
}

# Follows a net through buffers and inverters to the scan inputs and the scan
# output port that it reaches. Returns a list of {inst} or {port name}.
proc scan_successors {net out_port} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $out_port} {
                lappend found [list port $out_port]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDFH* $master]} {
                lappend found [list inst $inst]
            } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return $found
}

# Walks one chain from its scan input port to its scan output port. Returns
# the flops, their clock ports and the last flop.
proc trace_chain {chain} {
    set out_port "$::scan_out_port\[$chain\]"
    set net [[$::block findBTerm "$::scan_in_port\[$chain\]"] getNet]
    set flops {}
    set clocks {}
    set last ""
    while {1} {
        if {$net eq "NULL"} {
            error "chain $chain is cut after [llength $flops] flops"
        }
        set next [scan_successors $net $out_port]
        if {[llength $next] != 1} {
            error "chain $chain reaches [llength $next] scan inputs or ports after [llength $flops] flops"
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
            return [list $flops [lsort -unique $clocks] $last]
        }
        lappend flops [$item getName]
        lappend clocks [clock_source_port [[$item findITerm CLK] getNet]]
        set last $item
        if {[llength $flops] > 100000} {
            error "chain $chain does not end"
        }
        set net [[$item findITerm QN] getNet]
    }
}

set database [input_file CHECK_DB [file join $place_dir placed.odb]]
set stage [input_file CHECK_STAGE placed]
if {$stage ni {placed routed}} {
    error "CHECK_STAGE must be placed or routed, not $stage"
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# outline
report_check outline {
    set die [$block getDieArea]
    set width [microns [$die dx]]
    set height [microns [$die dy]]
    lassign $die_area llx lly urx ury
    if {abs($width - ($urx - $llx)) > 0.001 || abs($height - ($ury - $lly)) > 0.001} {
        error "die $width x $height um, settings give [expr {$urx - $llx}] x [expr {$ury - $lly}]"
    }
    set detail [format "%.3f x %.3f um" $width $height]
    if {[info exists outline_aspect]} {
        lassign $outline_aspect ratio tolerance
        set aspect [expr {$width / $height}]
        if {abs($aspect - $ratio) > $tolerance} {
            error [format "width over height %.3f, target %.2f +- %.2f" $aspect $ratio $tolerance]
        }
        append detail [format ", width over height %.3f (target %.2f +- %.2f)" $aspect $ratio $tolerance]
    }
    set detail
}

# utilization
# Judged on the routed design without fill, since the tree and the last
# repairs add several points after placement, where it is only reported.
report_check utilization {
    set used 0
    set fill 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
            set fill [expr {$fill + $area}]
        } else {
            set used [expr {$used + $area}]
        }
    }
    set core [$block getCoreArea]
    set percent [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
    set detail [format "%.1f %% of the core at the %s stage, %.0f um2 without fill" \
        $percent $stage [expr {$used / $dbu / $dbu}]]
    if {$target_utilization eq ""} {
        return "$detail, no target at this level"
    }
    if {$stage eq "placed"} {
        return [format "%s, target %.1f +- %.1f judged once routed" $detail $target_utilization $utilization_tolerance]
    }
    if {abs($percent - $target_utilization) > $utilization_tolerance} {
        error [format "%s, target %.1f +- %.1f" $detail $target_utilization $utilization_tolerance]
    }
    format "%s (target %.1f +- %.1f)" $detail $target_utilization $utilization_tolerance
}

# keep-outs
report_check keep-outs {
    set macro_list [macros]
    if {![llength $macro_list]} {
        return "no macros at this level"
    }
    set halo [expr {round($macro_halo * $dbu)}]
    set intruders 0
    set first ""
    foreach macro $macro_list {
        set box [$macro getBBox]
        set x1 [expr {[$box xMin] - $halo}]
        set y1 [expr {[$box yMin] - $halo}]
        set x2 [expr {[$box xMax] + $halo}]
        set y2 [expr {[$box yMax] + $halo}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            set cell [$inst getBBox]
            if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
                incr intruders
                if {$first eq ""} {
                    set first "[$inst getName] at [$macro getName]"
                }
            }
        }
    }
    if {$intruders} {
        error "$intruders cells inside a $macro_halo um halo, first $first"
    }
    format "%d macros, no cell within %.1f um" [llength $macro_list] $macro_halo
}

# pin sides and layers
report_check pins {
    set outside {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [pin_edge $bterm] eq "inside"} {
            lappend outside [$bterm getName]
        }
    }
    if {[llength $outside]} {
        error "[llength $outside] ports are not on the die edge, first [lindex $outside 0]"
    }
    set lines {}
    foreach run $pin_runs {
        lassign $run edge layer from to groups
        foreach name [port_names [concat {*}$groups]] {
            set bterm [$block findBTerm $name]
            if {[pin_edge $bterm] ne $edge} {
                error "$name is on the [pin_edge $bterm] edge, not $edge"
            }
            if {[pin_layers $bterm] ne $layer} {
                error "$name is on [pin_layers $bterm], not $layer"
            }
        }
        lappend lines "$edge edge on $layer"
    }
    join [lsort -unique $lines] ", "
}

report_check pin-order {
    set expected {}
    foreach run [lsort -real -index 2 $pin_runs] {
        lassign $run edge layer from to groups
        dict lappend expected $edge {*}[port_names [concat {*}$groups]]
    }
    set lines {}
    dict for {edge names} $expected {
        lappend lines [compare_order $edge $names]
    }
    join $lines ", "
}

# The spine takes the wide interfaces west to east in this order, each with
# data bits 0 to 127 first, then valid, then credit or ready.
if {$level eq "age_top"} {
    report_check spine-order {
        set expected {}
        foreach {group last} {cw_in credit cw_out credit ccw_in credit ccw_out credit inj ready wgt ready res ready} {
            lappend expected {*}[port_names [list "${group}_data\[*\]"]] ${group}_valid ${group}_$last
        }
        set south [placed_order bottom]
        if {[llength $south] != [llength $expected]} {
            error "[llength $south] pins on the south edge, [llength $expected] expected"
        }
        compare_order bottom $expected
    }
}

# macro orientation
report_check macro-orientation {
    if {![llength [macros]]} {
        return "no macros at this level"
    }
    set lines {}
    foreach {master toward} $macro_pin_facing {
        set count 0
        foreach macro [macros $master] {
            set side [pin_side $macro]
            set wanted [wanted_side $macro $toward]
            if {$side ne $wanted} {
                error "[$macro getName] ([$macro getOrient]) has its pins on the $side, $wanted faces the $toward"
            }
            incr count
        }
        if {!$count} {
            error "no instance of $master"
        }
        lappend lines "$count $master facing the $toward"
    }
    join $lines ", "
}

# channels
report_check channels {
    if {![info exists channel_limit]} {
        return "no hardened blocks at this level"
    }
    set widest [widest_channel $hardened_block]
    if {$widest > $channel_limit} {
        error [format "a plain channel between blocks is %.2f um, limit %.1f" $widest $channel_limit]
    }
    format "widest plain channel %.2f um (limit %.1f)" $widest $channel_limit
}

# routing layers
report_check routing-layers {
    set top_layer [limit_from_file top_layer]
    set supply_layer [limit_from_file top_supply_layer]
    set high [lindex [split $signal_routing_layers -] 1]
    if {[layer_number $high] > [layer_number $top_layer]} {
        error "signals route up to $high, limit $top_layer"
    }
    if {[$block getMaxRoutingLayer] != [layer_number $high]} {
        error "the database routes signals up to level [$block getMaxRoutingLayer], settings give $high"
    }
    foreach bterm [$block getBTerms] {
        set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_layer : $top_layer}]
        foreach layer [pin_layers $bterm] {
            if {[layer_number $layer] > [layer_number $limit]} {
                error "[$bterm getName] has a pin on $layer, above $limit"
            }
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [$box getTechLayer]
                if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [layer_number $supply_layer]} {
                    error "[$net getName] has a strap on [$layer getName], above $supply_layer"
                }
            }
        }
    }
    format "signals on %s, pins up to %s, supply up to %s" $signal_routing_layers $top_layer $supply_layer
}

# scan chains
report_check scan-chains {
    set unscanned [llength [get_cells -quiet -filter "ref_name =~ DFFHQN*"]]
    if {$unscanned} {
        error "$unscanned flops have no scan twin"
    }
    # Spare flops wait off the chains, with every input tied and their output
    # open, until an ECO wires them in and stitches them into a chain.
    set on_chain {}
    set spares 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {[string match spare_* [$inst getName]] && [[$inst findITerm QN] getNet] eq "NULL"} {
            incr spares
        } else {
            dict set on_chain [$inst getName] 0
        }
    }
    set lengths {}
    dict for {clock indices} $scan_chains {
        foreach chain $indices {
            lassign [trace_chain $chain] flops clocks last
            if {[llength $flops] > $scan_chain_limit} {
                error "chain $chain holds [llength $flops] flops, limit $scan_chain_limit"
            }
            if {[llength $flops] && $clocks ne [list $clock]} {
                error "chain $chain runs on clocks [join $clocks {, }], not $clock alone"
            }
            if {$last ne "" && [flop_matches $last $sync_first_stage]} {
                error "chain $chain ends on synchronizer stage [$last getName]"
            }
            foreach name $flops {
                if {[dict get $on_chain $name]} {
                    error "$name is on two chains"
                }
                dict set on_chain $name 1
            }
            lappend lengths "$chain:[llength $flops]"
        }
    }
    set missed [llength [lsearch -all [dict values $on_chain] 0]]
    if {$missed} {
        error "$missed scan flops are on no chain"
    }
    format "%d flops in %d chains (%s), at most %d each, %d spare flops apart" [dict size $on_chain] [llength $lengths] \
        [join $lengths " "] $scan_chain_limit $spares
}

if {$failures} {
    puts "$failures floorplan or scan checks failed for $level"
    exit 1
}
puts "every floorplan and scan check passed for $level"
