# Moves the VDD pin of one standard cell onto a net of its own in a copy of the
# tile's stitched database. global_connect leaves a pin that is already on a
# net, so the repair stage must find it open.
read_db build/age_tile/place/scan_stitch.odb
set block [ord::get_db_block]

set victim {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set iterm [$inst findITerm VDD]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set victim $inst
        break
    }
}
if {$victim eq ""} {
    error "no standard cell with a connected VDD pin"
}

set floating [odb::dbNet_create $block vdd_floating]
$floating setSigType SIGNAL
$iterm disconnect
$iterm connect $floating
puts "VDD of [$victim getName] ([[$victim getMaster] getName]) moved onto vdd_floating"

write_db build/age_tile/place/scan_stitch.odb
