# Moves the low word SRAM of the second pair in the clockwise shard buffer
# 10 um west in a copy of the top's database after scan swap, onto the high
# word of the first pair. The placement stage must refuse it.
read_db build/age_top/place/scan_swap.odb
set block [ord::get_db_block]

set sram [$block findInst u_cw_buf.u_h1_lo.u_ram]
if {$sram eq "NULL"} {
    error "u_cw_buf.u_h1_lo.u_ram not found"
}
lassign [$sram getLocation] x y
$sram setPlacementStatus PLACED
$sram setLocation [expr {$x - [ord::microns_to_dbu 10.0]}] $y
$sram setPlacementStatus LOCKED
puts "u_cw_buf.u_h1_lo.u_ram moved from $x to [lindex [$sram getLocation] 0]"

write_db build/age_top/place/scan_swap.odb
