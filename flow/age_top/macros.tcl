source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_root common gates.tcl]

open_stage floorplan

# tiles
# u_tile0 to u_tile3 form the south row from west to east, u_tile4 to
# u_tile7 the north row. Tiles east of the spine are mirrored so that their
# pin edge faces it.
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $hardened_block" *] { get_full_name $cell }]]
if {[llength $tiles] != [llength $tile_columns] * [llength $tile_rows]} {
    error "[llength $tiles] tiles for [llength $tile_columns] columns and [llength $tile_rows] rows"
}
set index 0
foreach row $tile_rows {
    foreach column $tile_columns {
        set orient [expr {$column < $spine_x ? "R0" : "MY"}]
        place_macro -macro_name [lindex $tiles $index] -location [list $column $row] -orientation $orient -exact
        incr index
    }
}

# shard buffer SRAMs
# Pair n holds half n. Its low word is mirrored to face the high word across
# the pin channel, which a soft blockage keeps free for hold buffers.
set sram_width [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_master] getWidth]]
set sram_height [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_master] getHeight]]
foreach {buffer base} $shard_buffers {
    set srams [lmap cell [get_cells -filter "ref_name == $sram_master" $buffer.*] { get_full_name $cell }]
    if {[llength $srams] != 4} {
        error "$buffer holds [llength $srams] SRAMs"
    }
    foreach name $srams {
        if {![regexp {\.u_h(\d)_(lo|hi)\.} $name -> half word]} {
            error "$name is no half of $buffer"
        }
        set pair_x [expr {$base + $half * (2 * $sram_width + $sram_channel + $sram_back_gap)}]
        if {$word eq "lo"} {
            place_macro -macro_name $name -location [list $pair_x $sram_y] -orientation MY -exact
        } else {
            set x [expr {$pair_x + $sram_width + $sram_channel}]
            place_macro -macro_name $name -location [list $x $sram_y] -orientation R0 -exact
            set channel_x [expr {$pair_x + $sram_width + $macro_halo}]
            create_blockage -soft -region [list $channel_x $sram_y [expr {$x - $macro_halo}] \
                [expr {$sram_y + $sram_height}]]
        }
    }
}

# keep-outs and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

check_macros

save_stage macros
