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

global_placement -timing_driven -density $place_density -random_seed $place_seed

save_stage place
