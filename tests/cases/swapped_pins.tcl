# Swaps the pins of two neighbouring ports in a placed database and writes it
# as swapped_pins.odb beside it. scripts/check_placed.tcl, run on that copy
# with CHECK_DB and the same CHECK_LEVEL, must then fail on the pin order.
set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "age_tile"}]
set swaps {
    age_tile {feed_wgt[0] feed_wgt[1]}
    age_top {cw_in_data[0] cw_in_data[1]}
}
lassign [dict get $swaps $level] first second

read_db build/$level/place/placed.odb
set block [ord::get_db_block]

proc pin_shape {name} {
    set bpin [lindex [[$::block findBTerm $name] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    list $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set shapes [list [pin_shape $first] [pin_shape $second]]
foreach name [list $second $first] shape $shapes {
    lassign $shape bpin layer x1 y1 x2 y2
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
}

write_db build/$level/place/swapped_pins.odb
