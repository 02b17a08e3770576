# Every edit goes through odb objects rather than STA names, which would need
# escaping for the flattened register names.

set quiet_count 0
set quiet_added {}
set quiet_resized {}
set quiet_removed 0
set quiet_removed_area 0.0
set quiet_nets [dict create]

proc quiet_dbu {} {
    return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc quiet_point {term} {
    if {[string match *dbBTerm* $term]} {
        set box [$term getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [$term getAvgXY] found x y
    if {!$found} {
        set box [[$term getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

proc quiet_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    error "quiet nets: [$net getName] has no driver"
}

proc quiet_term_name {term} {
    if {[string match *dbBTerm* $term]} {
        return [$term getName]
    }
    return [[$term getInst] getName]/[[$term getMTerm] getName]
}

proc quiet_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc quiet_holds {master} {
    foreach pattern $::quiet_holding_cells {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

proc quiet_signal_terms {master} {
    set input ""
    set output ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} {
            set input [$mterm getName]
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            set output [$mterm getName]
        }
    }
    return [list $input $output]
}

# nets reached through buffers, inverters and delay cells
proc quiet_trace {nets} {
    set seen [dict create]
    set queue $nets
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [quiet_loads $net] {
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend queue [$other getNet]
                }
            }
        }
    }
    return [dict keys $seen]
}

# A buffer inside a placement region joins the region's group, since the
# legalizer keeps every other cell out of it.
proc quiet_join_region {inst x y} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                foreach group [$region getGroups] {
                    $group addInst $inst
                    return
                }
            }
        }
    }
}

# a buffer of the quiet kind that takes the given loads off the net
proc quiet_buffer_at {net loads x y kind} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::quiet_buffer]
    lassign [quiet_signal_terms $master] input output
    set index [incr ::quiet_count]
    while {[$block findInst quiet_${kind}_$index] ne "NULL" || [$block findNet quiet_net_$index] ne "NULL"} {
        set index [incr ::quiet_count]
    }
    set inst [odb::dbInst_create $block $master quiet_${kind}_$index]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    quiet_join_region $inst $x $y
    set held [odb::dbNet_create $block quiet_net_$index]
    foreach iterm $loads {
        quiet_move $iterm $held
    }
    [$inst findITerm $input] connect $net
    [$inst findITerm $output] connect $held
    lappend ::quiet_added $inst
    return $held
}

# A buffer or inverter that drives nothing but the quiet loads is resized in
# place. Logic, delay cells and drivers with other loads keep their own cell
# and stay open to repair, and a buffer beside them takes the quiet loads.
proc quiet_hold {net loads} {
    set driver [quiet_driver $net]
    if {[string match *dbBTerm* $driver]} {
        return $net
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set alone [expr {[llength [quiet_loads $net]] == [llength $loads]}]
    if {[quiet_holds $master] && $alone} {
        return $net
    }
    if {[regexp {^(BUF|INV)[^_]*(_.*)$} $master -> kind suffix] && $alone} {
        set base [expr {$kind eq "BUF" ? $::quiet_buffer : $::quiet_inverter}]
        set strong [regsub {_.*$} $base $suffix]
        if {[[ord::get_db] findMaster $strong] eq "NULL" || [string match $::quiet_barred_vt $strong]} {
            set strong $base
        }
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster $strong]
        $inst setDoNotTouch $kept
        lappend ::quiet_resized [list $inst $master]
        return $net
    }
    lassign [quiet_free_point {*}[quiet_point $driver]] x y
    return [quiet_buffer_at $net $loads $x $y hold]
}

# groups of loads no wider than the span (half perimeter) and no larger than
# the count, cut along the longer side so that the groups come out full
proc quiet_clusters {points span count} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set size [llength $points]
    if {$size == 1 || ($size <= $count && $width + $height <= $span)} {
        return [list $points]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set groups [expr {max(2, ($size + $count - 1) / $count)}]
    set half [expr {max(1, round($size * ($groups / 2) / double($groups)))}]
    return [concat [quiet_clusters [lrange $sorted 0 [expr {$half - 1}]] $span $count] \
        [quiet_clusters [lrange $sorted $half end] $span $count]]
}

# Blocks with their halo are marked on a grid of free places. Repeaters
# follow the shortest way over free places, since the legalizer would move a
# buffer standing on a block far away.
proc quiet_grid {} {
    if {[info exists ::quiet_free]} return
    set block [ord::get_db_block]
    set step [expr {round($::quiet_grid_step * [quiet_dbu])}]
    set margin [expr {round($::quiet_block_margin * [quiet_dbu])}]
    set core [$block getCoreArea]
    set ::quiet_origin [list [$core xMin] [$core yMin]]
    set ::quiet_step $step
    set ::quiet_way_edge [expr {int(ceil($::quiet_block_margin * 2 * [quiet_dbu] / $step)) + 1}]
    set ::quiet_columns [expr {([$core xMax] - [$core xMin]) / $step}]
    set ::quiet_rows [expr {([$core yMax] - [$core yMin]) / $step}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    set ::quiet_free [lrepeat [expr {$::quiet_columns * $::quiet_rows}] 1]
    foreach box $boxes {
        lassign $box left bottom right top
        lassign [quiet_cell $left $bottom] first_column first_row
        lassign [quiet_cell $right $top] last_column last_row
        for {set row $first_row} {$row <= $last_row} {incr row} {
            for {set column $first_column} {$column <= $last_column} {incr column} {
                lassign [quiet_place [expr {$row * $::quiet_columns + $column}]] x y
                if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
                    lset ::quiet_free [expr {$row * $::quiet_columns + $column}] 0
                }
            }
        }
    }
}

proc quiet_cell {x y} {
    lassign $::quiet_origin origin_x origin_y
    set column [expr {min($::quiet_columns - 1, max(0, ($x - $origin_x) / $::quiet_step))}]
    set row [expr {min($::quiet_rows - 1, max(0, ($y - $origin_y) / $::quiet_step))}]
    return [list $column $row]
}

proc quiet_place {index} {
    lassign $::quiet_origin origin_x origin_y
    set column [expr {$index % $::quiet_columns}]
    set row [expr {$index / $::quiet_columns}]
    return [list [expr {$origin_x + $column * $::quiet_step + $::quiet_step / 2}] \
        [expr {$origin_y + $row * $::quiet_step + $::quiet_step / 2}]]
}

proc quiet_neighbours {index} {
    set column [expr {$index % $::quiet_columns}]
    set result {}
    if {$column > 0} { lappend result [expr {$index - 1}] }
    if {$column < $::quiet_columns - 1} { lappend result [expr {$index + 1}] }
    if {$index >= $::quiet_columns} { lappend result [expr {$index - $::quiet_columns}] }
    if {$index + $::quiet_columns < $::quiet_columns * $::quiet_rows} { lappend result [expr {$index + $::quiet_columns}] }
    return $result
}

# the nearest free place
proc quiet_free_point {x y} {
    quiet_grid
    lassign [quiet_cell $x $y] column row
    set start [expr {$row * $::quiet_columns + $column}]
    if {[lindex $::quiet_free $start]} {
        return [list $x $y]
    }
    set seen [dict create $start 1]
    set queue [list $start]
    while {[llength $queue]} {
        set queue [lassign $queue index]
        foreach next [quiet_neighbours $index] {
            if {[dict exists $seen $next]} continue
            if {[lindex $::quiet_free $next]} {
                return [quiet_place $next]
            }
            dict set seen $next 1
            lappend queue $next
        }
    }
    error "quiet nets: no free place near ($x, $y)"
}

# the shortest way over free places, which may start and end on a few
# blocked ones, since block pins stand inside the halo
proc quiet_way {from to} {
    quiet_grid
    lassign [quiet_cell {*}[lrange $from 0 1]] start_column start_row
    set start [expr {$start_row * $::quiet_columns + $start_column}]
    lassign [quiet_cell {*}[lrange $to 0 1]] goal_column goal_row
    set goal [expr {$goal_row * $::quiet_columns + $goal_column}]
    set edge $::quiet_way_edge
    set parent [dict create $start -1]
    set queue [list $start]
    set head 0
    while {$head < [llength $queue]} {
        set index [lindex $queue $head]
        incr head
        if {$index == $goal} break
        foreach next [quiet_neighbours $index] {
            if {[dict exists $parent $next]} continue
            if {![lindex $::quiet_free $next]} {
                set column [expr {$next % $::quiet_columns}]
                set row [expr {$next / $::quiet_columns}]
                if {max(abs($column - $start_column), abs($row - $start_row)) > $edge
                        && max(abs($column - $goal_column), abs($row - $goal_row)) > $edge} continue
            }
            dict set parent $next $index
            lappend queue $next
        }
    }
    if {![dict exists $parent $goal]} {
        return {}
    }
    set way {}
    for {set index $goal} {$index >= 0} {set index [dict get $parent $index]} {
        set way [linsert $way 0 $index]
    }
    return $way
}

# Repeater places 0.9 reach apart at most, on the straight way where all of
# them are free, else along the shortest way over free places.
proc quiet_steps {from to reach} {
    quiet_grid
    set hops [expr {int(ceil([quiet_distance $from $to] / (0.9 * $reach)))}]
    set steps {}
    set free 1
    for {set hop 1} {$hop < $hops} {incr hop} {
        set x [expr {round([lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $hop / double($hops))}]
        set y [expr {round([lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $hop / double($hops))}]
        lassign [quiet_cell $x $y] column row
        if {![lindex $::quiet_free [expr {$row * $::quiet_columns + $column}]]} {
            set free 0
        }
        lappend steps [list $x $y]
    }
    if {$free} {
        return $steps
    }
    set way [quiet_way $from $to]
    if {![llength $way]} {
        error "quiet nets: no free way from ([lindex $from 0], [lindex $from 1]) to ([lindex $to 0], [lindex $to 1])"
    }
    set hops [expr {int(ceil([llength $way] * $::quiet_step / (0.9 * $reach)))}]
    set steps {}
    for {set hop 1} {$hop < $hops} {incr hop} {
        lappend steps [quiet_place [lindex $way [expr {$hop * [llength $way] / $hops}]]]
    }
    return $steps
}

proc quiet_distance {one two} {
    return [expr {abs([lindex $one 0] - [lindex $two 0]) + abs([lindex $one 1] - [lindex $two 1])}]
}

proc quiet_move {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
}

# Loads beyond the reach, or every load where there are more than the
# fanout, are grouped behind a buffer at the middle of each group, which
# stands within 0.9 reach of all of them. The groups and the lone loads are
# then joined to the driver by a spanning tree that weighs each node's own
# path from the driver by half, so that the tree stays shallow. A group
# buffer drives its children in the tree as well, a lone load with children
# gets a buffer of its own, and every edge longer than the reach gets
# repeaters 0.9 reach apart.
proc quiet_split {net reach count} {
    set origin [quiet_point [quiet_driver $net]]
    set loads {}
    set far {}
    foreach iterm [quiet_loads $net] {
        set point [concat [quiet_point $iterm] [list $iterm]]
        lappend loads $point
        if {[quiet_distance $origin $point] > $reach} {
            lappend far $point
        }
    }
    if {[llength $loads] > $count} {
        set far $loads
    }
    if {![llength $far]} {
        return
    }

    # nodes: point, input pin, and the net it drives, if any
    set nodes {}
    foreach cluster [quiet_clusters $far [expr {1.8 * $reach}] $count] {
        if {[llength $cluster] == 1} {
            lassign [lindex $cluster 0] x y iterm
            lappend nodes [list $x $y $iterm NULL]
        } else {
            set xs [lmap point $cluster { lindex $point 0 }]
            set ys [lmap point $cluster { lindex $point 1 }]
            lassign [quiet_free_point [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
                [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]] x y
            set held [quiet_buffer_at $net [lmap point $cluster { lindex $point 2 }] $x $y group]
            quiet_split $held $reach $count
            lappend nodes [list $x $y [quiet_driver_input $held] $held]
        }
    }

    # spanning tree from the driver
    set size [llength $nodes]
    set parent [lrepeat $size -1]
    set key [lmap node $nodes { quiet_distance $origin $node }]
    set path [lrepeat $size 0]
    set done [lrepeat $size 0]
    set order {}
    for {set step 0} {$step < $size} {incr step} {
        set best -1
        for {set index 0} {$index < $size} {incr index} {
            if {![lindex $done $index] && ($best < 0 || [lindex $key $index] < [lindex $key $best])} {
                set best $index
            }
        }
        lset done $best 1
        lappend order $best
        set from [expr {[lindex $parent $best] < 0 ? $origin : [lindex $nodes [lindex $parent $best]]}]
        set base [expr {[lindex $parent $best] < 0 ? 0 : [lindex $path [lindex $parent $best]]}]
        lset path $best [expr {$base + [quiet_distance $from [lindex $nodes $best]]}]
        for {set index 0} {$index < $size} {incr index} {
            if {[lindex $done $index]} continue
            set candidate [expr {0.5 * [lindex $path $best] + [quiet_distance [lindex $nodes $best] [lindex $nodes $index]]}]
            if {$candidate < [lindex $key $index]} {
                lset key $index $candidate
                lset parent $index $best
            }
        }
    }

    # wiring, parents first
    set drives [lmap node $nodes { lindex $node 3 }]
    foreach index $order {
        lassign [lindex $nodes $index] x y iterm
        set up [lindex $parent $index]
        if {$up < 0} {
            set source $net
            set start $origin
        } else {
            set start [lindex $nodes $up]
            set source [lindex $drives $up]
            if {$source eq "NULL"} {
                lassign $start hub_x hub_y hub_pin
                lassign [quiet_free_point $hub_x $hub_y] hub_x hub_y
                set source [quiet_buffer_at [$hub_pin getNet] [list $hub_pin] $hub_x $hub_y hub]
                lset drives $up $source
            }
        }
        if {[$iterm getNet] ne $source} {
            quiet_move $iterm $source
        }
        if {[quiet_distance $start [list $x $y]] <= $reach} continue
        foreach step [quiet_steps $start [list $x $y] $reach] {
            set source [quiet_buffer_at $source [list $iterm] {*}$step repeater]
        }
    }
}

proc quiet_driver_input {net} {
    set inst [[quiet_driver $net] getInst]
    lassign [quiet_signal_terms [$inst getMaster]] input output
    return [$inst findITerm $input]
}

proc quiet_area {master} {
    set dbu [quiet_dbu]
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# The buffers that repair left below each root are taken out and the tree is
# built again from the loads they fed. Inverters, delay cells and kept
# buffers stay, and the nets after them are built as roots of their own.
proc quiet_tree {group roots} {
    set reach [expr {round($::quiet_reach * [quiet_dbu])}]
    set queue $roots
    set seen [dict create]
    set built {}
    while {[llength $queue]} {
        set queue [lassign $queue root]
        if {[dict exists $seen $root]} continue
        dict set seen $root 1

        # loads under the old buffers
        set loads {}
        set removed {}
        set stack [list $root]
        while {[llength $stack]} {
            set stack [lassign $stack net]
            foreach iterm [quiet_loads $net] {
                set inst [$iterm getInst]
                if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
                        && $inst ni $::quiet_added} {
                    lassign [quiet_signal_terms [$inst getMaster]] input output
                    lappend removed $inst
                    if {[[$inst findITerm $output] getNet] ne "NULL"} {
                        lappend stack [[$inst findITerm $output] getNet]
                    }
                } elseif {$net ne $root} {
                    lappend loads $iterm
                }
            }
        }
        foreach iterm $loads {
            quiet_move $iterm $root
        }
        foreach inst $removed {
            lassign [quiet_signal_terms [$inst getMaster]] input output
            set net [[$inst findITerm $output] getNet]
            set ::quiet_removed_area [expr {$::quiet_removed_area + [quiet_area [$inst getMaster]]}]
            odb::dbInst_destroy $inst
            if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
        incr ::quiet_removed [llength $removed]

        set held [quiet_hold $root [quiet_loads $root]]
        quiet_split $held $reach $::quiet_fanout
        lappend built $held

        # roots below the cells that stay
        foreach net [quiet_trace [list $held]] {
            foreach iterm [quiet_loads $net] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {!([regexp {^(INV|HB)} $master] || ([string match BUF* $master] && [$inst isDoNotTouch]))
                        || $inst in $::quiet_added} continue
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend queue [$other getNet]
                    }
                }
            }
        }
    }
    foreach net [quiet_trace $built] {
        dict lappend ::quiet_nets $group $net
    }
}

# Clock-gate enables: the enable pins of each net are taken off any driver
# that does not hold, and the net is built as a tree from there.
proc quiet_enables {group masters pin} {
    set enables [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $masters [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict lappend enables [$iterm getNet] $iterm
        }
    }
    if {![dict size $enables]} {
        error "quiet nets: no $masters cell with a $pin pin"
    }
    set reach [expr {round($::quiet_reach * [quiet_dbu])}]
    dict for {net pins} $enables {
        set held [quiet_hold $net $pins]
        quiet_split $held $reach $::quiet_fanout
        foreach traced [quiet_trace [list $held]] {
            dict lappend ::quiet_nets $group $traced
        }
    }
}

# Synchronizer outputs: the loads outside each synchronizer go behind a
# buffer at the flop, and the tree is built from there.
proc quiet_synchronized {group pattern clear_pin} {
    set held_nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]] || [$inst findITerm $clear_pin] eq "NULL"} continue
        set prefix [string range [$inst getName] 0 [string last . [$inst getName]]]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set outside {}
            foreach load [quiet_loads [$iterm getNet]] {
                if {![string match $prefix* [[$load getInst] getName]]} {
                    lappend outside $load
                }
            }
            if {[llength $outside]} {
                lappend held_nets [quiet_hold [$iterm getNet] $outside]
            }
        }
    }
    if {![llength $held_nets]} {
        error "quiet nets: no output of a $pattern flop leaves its synchronizer"
    }
    quiet_tree $group $held_nets
}

proc quiet_port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "quiet nets: port $name is missing or has no net"
    }
    return [$bterm getNet]
}

# Every quiet net must hold, keep within reach and carry the rule, or the
# stage stops. Its driver and the net itself are kept from later repairs,
# which put weak buffers and delay cells into the trees. Only the nets from
# the ports stay open, so that hold can still be padded there.
proc quiet_finish {rule report_file} {
    set block [ord::get_db_block]
    set dbu [quiet_dbu]
    set reach [expr {round($::quiet_reach * $::quiet_reach_tolerance * $dbu)}]
    set faults {}
    set lines {}
    set done [dict create]
    dict for {group nets} $::quiet_nets {
        set longest 0
        set count 0
        foreach net [lsort -unique $nets] {
            if {[dict exists $done $net]} continue
            dict set done $net 1
            incr count
            if {[$net getNonDefaultRule] eq "NULL"} {
                assign_ndr -ndr $rule -net [$net getName]
            }
            set driver [quiet_driver $net]
            if {![string match *dbBTerm* $driver]} {
                if {![quiet_holds [[[$driver getInst] getMaster] getName]]} {
                    lappend faults "[$net getName] is held by [[[$driver getInst] getMaster] getName]"
                }
                [$driver getInst] setDoNotTouch 1
                $net setDoNotTouch $::quiet_keep_nets
            }
            lassign [quiet_point $driver] origin_x origin_y
            foreach iterm [quiet_loads $net] {
                lassign [quiet_point $iterm] x y
                set distance [expr {abs($x - $origin_x) + abs($y - $origin_y)}]
                set longest [expr {max($longest, $distance)}]
                if {$distance > $reach} {
                    lappend faults [format "%s reaches %.1f um from %s at (%.1f, %.1f) to %s/%s at (%.1f, %.1f)" \
                        [$net getName] [expr {double($distance) / $dbu}] [quiet_term_name $driver] \
                        [expr {double($origin_x) / $dbu}] [expr {double($origin_y) / $dbu}] [[$iterm getInst] getName] \
                        [[$iterm getMTerm] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
                }
            }
        }
        lappend lines [format "%-12s nets %4d  longest driver to load %5.1f um" $group $count [expr {double($longest) / $dbu}]]
    }

    set area [expr {-$::quiet_removed_area}]
    foreach inst $::quiet_added {
        set area [expr {$area + [quiet_area [$inst getMaster]]}]
    }
    foreach entry $::quiet_resized {
        lassign $entry inst old
        set area [expr {$area + [quiet_area [$inst getMaster]] - [quiet_area [[ord::get_db] findMaster $old]]}]
    }
    set kinds [dict create hold 0 group 0 hub 0 repeater 0]
    foreach inst $::quiet_added {
        regexp {^quiet_([a-z]+)_} [$inst getName] -> kind
        dict incr kinds $kind
    }
    lappend lines [format "buffers added %d (%s), resized %d, taken out %d, cell area %+.3f um2" \
        [llength $::quiet_added] [join [lmap {kind number} $kinds { string cat "$kind $number" }] ", "] \
        [llength $::quiet_resized] $::quiet_removed $area]
    file mkdir [file dirname $report_file]
    set channel [open $report_file w]
    puts $channel [join $lines \n]
    foreach fault $faults {
        puts $channel "fault: $fault"
    }
    close $channel
    puts [join $lines \n]
    if {[llength $faults]} {
        error "quiet nets: [llength $faults] faults, first [lindex $faults 0] (see $report_file)"
    }
}
