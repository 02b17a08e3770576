source [file join [file dirname [info script]] clock_report.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]

proc micron {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clock_buffer {name master x y input_net} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "no cell $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setLocation [expr {round($x * $units - [$cell getWidth] / 2)}] [expr {round($y * $units - [$cell getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

# sinks off the port net
set tile_pins {}
set top_sinks {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $hardened_block} {
        lappend tile_pins $iterm
    } else {
        lappend top_sinks $iterm
    }
}
if {[llength $tile_pins] != 8} {
    error "clk reaches [llength $tile_pins] tile clock pins, not 8"
}
foreach iterm [concat $tile_pins $top_sinks] {
    $iterm disconnect
}

# spine and rows
# The root stands at the north pin, since the port's own driver slows by
# about 40 ps on the spine's wire. Its net runs down the spine's centre line
# to a pair of drivers on that line for each row of tile pins, one for each
# side, which feeds the inner tile's pin and the outer tile's pin over the
# inner tile on M6, and to the band's branch. The root's net is the slowest
# stage, so it carries no jog of its own.
set port_box [[lindex [$clock_net getBTerms] 0] getBBox]
set root_net [clock_buffer clkbuf_trunk_root $trunk_root_buffer [micron [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] \
    [expr {[micron [$port_box yMin]] - $trunk_north_gap}] $clock_net]
set row_ys [lsort -unique -real [lmap iterm $tile_pins { micron [lindex [$iterm getAvgXY] 2] }]]
create_ndr -name $trunk_rule -spacing $trunk_spacing -width *1
create_ndr -name $trunk_wide_rule -spacing $trunk_spacing -width $trunk_wide_width
assign_ndr -ndr $trunk_wide_rule -net [$root_net getName]

set row 0
foreach y $row_ys {
    set sides [dict create]
    foreach iterm $tile_pins {
        lassign [$iterm getAvgXY] found x pin_y
        if {abs([micron $pin_y] - $y) < 0.01} {
            dict lappend sides [expr {[micron $x] < $spine_x ? "west" : "east"}] $iterm
        }
    }
    foreach side {west east} {
        set x [expr {$side eq "west" ? $spine_x - $trunk_row_offset : $spine_x + $trunk_row_offset}]
        set row_net [clock_buffer clkbuf_trunk_row${row}_$side $trunk_row_buffer $x $y $root_net]
        for {set stage 2} {$stage <= $trunk_row_stages} {incr stage} {
            assign_ndr -ndr $trunk_wide_rule -net [$row_net getName]
            set row_net [clock_buffer clkbuf_trunk_row${row}_${side}_$stage $trunk_row_buffer $x $y $row_net]
        }
        foreach iterm [dict get $sides $side] {
            $iterm connect $row_net
        }
        assign_ndr -ndr $trunk_wide_rule -net [$row_net getName]
    }
    incr row
}

# band hub and its branch
# The hub stands on the spine beside the row-0 drivers, where the root's net
# ends, and its own net runs down to the tap.
set hub_net [clock_buffer clkbuf_trunk_hub $trunk_buffer $spine_x $band_hub_y $root_net]

# A branch is a chain of trunk buffers spaced evenly on a line from its
# source's place to its end, in front of the end's own buffer.
proc build_branch {name source end count} {
    set block [ord::get_db_block]
    set end_pin [[$block findInst $end] findITerm A]
    $end_pin disconnect
    foreach inst [$block getInsts] {
        if {[string match clkbuf_trunk_${name}_* [$inst getName]]} {
            set net [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
    set net [[[$block findInst $source] findITerm Y] getNet]
    set source_box [[$block findInst $source] getBBox]
    set end_box [[$block findInst $end] getBBox]
    set from_x [micron [expr {([$source_box xMin] + [$source_box xMax]) / 2}]]
    set from_y [micron [expr {([$source_box yMin] + [$source_box yMax]) / 2}]]
    set to_x [micron [expr {([$end_box xMin] + [$end_box xMax]) / 2}]]
    set to_y [micron [expr {([$end_box yMin] + [$end_box yMax]) / 2}]]
    for {set index 1} {$index <= $count} {incr index} {
        set share [expr {$index / double($count + 1)}]
        set net [clock_buffer clkbuf_trunk_${name}_$index $::trunk_buffer [expr {$from_x + ($to_x - $from_x) * $share}] \
            [expr {$from_y + ($to_y - $from_y) * $share}] $net]
    }
    $end_pin connect $net
    return $count
}
set band_count [build_branch band clkbuf_trunk_root clkbuf_trunk_hub $band_stages]

# taps
# The top's clock gates and plain registers are split into groups by k-means
# on their places, and each group hangs on a tap buffer at its centre, fed by
# the hub.
proc split_places {points count} {
    set sorted [lsort -real -index 0 $points]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        lappend centres [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]]
    }
    for {set round 0} {$round < 20} {incr round} {
        set members {}
        set sums [lrepeat $count {0.0 0.0 0}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance inf
            for {set index 0} {$index < $count} {incr index} {
                lassign [lindex $centres $index] centre_x centre_y
                set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            lappend members $best
            lassign [lindex $sums $best] sum_x sum_y size
            lset sums $best [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$size + 1}]]
        }
        set centres [lmap sum $sums centre $centres {
            lassign $sum sum_x sum_y size
            expr {$size ? [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]] : $centre}
        }]
    }
    return [list $centres $members]
}

set tap_nets {}
lassign [split_places [lmap iterm $top_sinks { lrange [$iterm getAvgXY] 1 2 }] $clock_tap_count] centres members
for {set index 0} {$index < $clock_tap_count} {incr index} {
    lassign [lindex $centres $index] x y
    set tap_net [clock_buffer clkbuf_tap_$index $tap_buffer [micron $x] [micron $y] $hub_net]
    lappend tap_nets $tap_net
    foreach iterm $top_sinks member $members {
        if {$member == $index} {
            $iterm connect $tap_net
        }
    }
}

# The nets behind the gates are built first, and the taps' trees then, so
# that the builder sees each gate's own tree and balances the gates against
# each other and against the plain registers. Only the listed nets get a
# tree, and a tap's tree is balanced only within itself.
proc gated_nets {net} {
    set nets {}
    foreach iterm [$net getITerms] {
        set output [[$iterm getInst] findITerm GCLK]
        if {[$iterm isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet] {*}[gated_nets [$output getNet]]
        }
    }
    return $nets
}

set gate_nets {}
foreach net [concat $tap_nets [$block findNet cfg_clk]] {
    lappend gate_nets {*}[gated_nets $net]
}
set cts_options [list -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}[tool_options CTS_OPTIONS]]
# The tree's buffers may be of a flavour that the repairs do not use.
unset_dont_use [concat $clock_root_buffer $clock_buffers]
clock_tree_synthesis {*}$cts_options -clk_nets [lmap net $gate_nets { $net getName }]
clock_tree_synthesis {*}$cts_options -clk_nets [lmap net [concat $tap_nets [$block findNet cfg_clk]] { $net getName }]
set_dont_use $dont_use

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# balance
# The mean arrival at the top's registers is brought to that at the tiles'
# registers (tile pin plus the middle of the tile's tree, from its timing
# view) by the length of the band's branch, and its last stage is then sized
# to take up the rest. The flow's session holds SS and FF, so late times are
# SS and early ones FF. The derates are taken off meanwhile, so that both
# read the corner's own delays, the middle of its derated range.
set tile_library [lsearch -inline [dict get $macro_libraries ss] *$hardened_block*]
set tile_early_library [lsearch -inline [dict get $macro_libraries ff] *$hardened_block*]
set top_pins [top_register_pins]
proc balance_difference {} {
    set slow [expr {[mean [tile_register_arrivals $::tile_library max]] + [dict get $::band_balance_offsets ss]
        - [mean [lmap pin $::top_pins { pin_time $pin arrival_max_rise }]]}]
    set fast [expr {[mean [tile_register_arrivals $::tile_early_library min]] + [dict get $::band_balance_offsets ff]
        - [mean [lmap pin $::top_pins { pin_time $pin arrival_min_rise }]]}]
    return [list $slow $fast]
}

proc balance_branch {branch source end count} {
    for {set round 0} {$round < 6} {incr round} {
        set difference [lindex [balance_difference] 0]
        puts [format "%s branch of %d stages: %+.1f ps to go" $branch $count $difference]
        if {abs($difference) <= $::band_balance_tolerance} break
        set branch_delay [expr {[pin_time [get_pins $end/A] arrival_max_rise] - [pin_time [get_pins $source/Y] arrival_max_rise]}]
        set stage_delay [expr {$count ? max(5.0, $branch_delay / $count) : 20.0}]
        set next [expr {max($::band_min_stages, $count + round($difference / $stage_delay))}]
        if {$next == $count} break
        set count [build_branch $branch $source $end $next]
        estimate_parasitics -placement
    }

    set end_master [get_property [get_cells $end] ref_name]
    set best ""
    foreach next [list $count [expr {$count + 1}] [expr {$count - 1}]] {
        if {$next < $::band_min_stages} continue
        build_branch $branch $source $end $next
        replace_cell [get_cells $end] $end_master
        set last [expr {$next ? "clkbuf_trunk_${branch}_$next" : $end}]
        foreach master $::trunk_trim_buffers {
            replace_cell [get_cells $last] $master
            estimate_parasitics -placement
            lassign [balance_difference] slow fast
            set miss [expr {max(abs($slow), abs($fast))}]
            if {$best eq "" || $miss < [lindex $best 2] - 0.5} {
                set best [list $next $master $miss]
            }
        }
    }
    lassign $best count best_master
    build_branch $branch $source $end $count
    replace_cell [get_cells $end] $end_master
    set last [expr {$count ? "clkbuf_trunk_${branch}_$count" : $end}]
    replace_cell [get_cells $last] $best_master
    estimate_parasitics -placement
    puts [format "%s branch of %d stages, last %s: %+.1f ps to go at SS, %+.1f ps at FF" $branch $count $best_master \
        {*}[balance_difference]]
    return $count
}
unset_timing_derate
set band_count [balance_branch band clkbuf_trunk_root clkbuf_trunk_hub $band_count]

# The trunk's nets and the SRAMs' own clock chains, which run up to 140 um
# across the band, take the trunk's rule and layers.
proc trunk_objects {} {
    set nets {}
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clkbuf_trunk_* [$inst getName]] || [string match clkbuf_tap_* [$inst getName]]
                || [string match clkbuf_sram_* [$inst getName]]} {
            lappend cells [$inst getName]
            lappend nets [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
        }
    }
    return [list [lsort -unique $nets] $cells]
}
