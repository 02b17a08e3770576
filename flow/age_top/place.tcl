source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_root common gates.tcl]

open_stage scan_swap
read_timing_setup_checked
set_routing_layers -signal $signal_routing_layers
check_macros

# register ring
# The cfg_clk registers and the logic in front of their D pins are held to the
# north strip under the ring's pins, so that the cfg_clk tree stays there and
# does not mix with the clk tree between the tiles.
set ring_registers [all_registers -clock cfg_clk -cells]
set other_registers [dict create]
foreach cell [all_registers -cells] {
    dict set other_registers [get_full_name $cell] 1
}
set ring_cells [dict create]
foreach cell $ring_registers {
    dict set ring_cells [get_full_name $cell] $cell
    dict unset other_registers [get_full_name $cell]
}
foreach cell [get_fanin -flat -only_cells -to [get_pins -of_objects $ring_registers -filter "name == D"]] {
    set name [get_full_name $cell]
    if {$name ne "" && ![dict exists $other_registers $name]} {
        dict set ring_cells $name $cell
    }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region [odb::dbRegion_create $block register_ring]
lassign [lmap value $ring_region { expr {round($value * $dbu)} }] x0 y0 x1 y1
odb::dbBox_create $region $x0 $y0 $x1 $y1
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region register_ring]
foreach cell [dict values $ring_cells] {
    $group addInst [sta::sta_to_db_inst $cell]
}
puts "register ring: [dict size $ring_cells] cells, [llength $ring_registers] of them registers, held to $ring_region"

# drain rows
# The select register of each tile row stands in the spine beside that row's
# drain pins, so that the row's 512 drain wires stay short and only its 128
# register outputs run down to the drain.
foreach {row box} $drain_row_regions {
    set members {}
    foreach inst [$block getInsts] {
        if {[string match "u_drain.g_row\\\[$row\\\].data_q*" [string map {\\ {}} [$inst getName]]]} {
            lappend members $inst
        }
    }
    if {![llength $members]} {
        error "no select register of drain row $row"
    }
    set region [odb::dbRegion_create $block drain_row_$row]
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region drain_row_$row]
    foreach inst $members {
        $group addInst $inst
    }
    puts "drain row $row: [llength $members] select registers, held to $box"
}

# weight broadcast
# Each weight bit reaches the eight tiles through a planned tree of nine
# buffers: one at the spine between the rows, one for each inner tile at the
# spine beside its pin, and one in each outer channel beside the outer tile's
# pin, fed from the inner tile's buffer of its side. Its cells and nets are
# kept from repair, which would otherwise buffer each net again.
proc tree_buffer {name master x y input} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm Y] connect $net
    lappend ::tree_parts $inst $net
    return $net
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

set tile_rows_of {south {u_tile0 u_tile1 u_tile2 u_tile3} north {u_tile4 u_tile5 u_tile6 u_tile7}}
set tree_buffers 0
set tree_parts {}
for {set bit 0} {$bit < $broadcast_width} {incr bit} {
    set pin_name "feed_wgt\[$bit\]"
    set source [[[$block findInst u_tile0] findITerm $pin_name] getNet]
    set pins {}
    foreach {row tiles} $tile_rows_of {
        foreach tile $tiles {
            set iterm [[$block findInst $tile] findITerm $pin_name]
            if {[$iterm getNet] ne $source} {
                error "$tile/$pin_name is not on the net of u_tile0/$pin_name"
            }
            dict set pins $tile $iterm
        }
    }
    foreach iterm [dict values $pins] {
        $iterm disconnect
    }
    set south_y [lindex [pin_location [dict get $pins u_tile1]] 1]
    set north_y [lindex [pin_location [dict get $pins u_tile5]] 1]
    set root [tree_buffer wgt_tree_${bit}_root $tree_trunk_buffer $spine_x \
        [expr {($south_y + $north_y) / 2}] $source]
    foreach {row tiles} $tile_rows_of {
        lassign $tiles outer_west inner_west inner_east outer_east
        foreach {inner outer side} [list $inner_west $outer_west 1 $inner_east $outer_east -1] {
            set y [lindex [pin_location [dict get $pins $inner]] 1]
            set half_net [tree_buffer wgt_tree_${bit}_$inner $tree_trunk_buffer $spine_x $y $root]
            [dict get $pins $inner] connect $half_net
            lassign [pin_location [dict get $pins $outer]] x y
            set net [tree_buffer wgt_tree_${bit}_$outer $tree_leaf_buffer \
                [expr {$x + $side * $tree_channel_offset}] $y $half_net]
            [dict get $pins $outer] connect $net
        }
        incr tree_buffers 4
    }
    incr tree_buffers
}
foreach {inst net} $tree_parts {
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
}
puts "weight broadcast: $tree_buffers tree buffers for $broadcast_width bits"

global_placement -timing_driven -density $place_density -random_seed $place_seed

save_stage place
