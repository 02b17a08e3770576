source [file join [file dirname [info script]] .. common spares.tcl]

# mix of each island
# Seven islands of 17 cells are 119, about 1 % of the 11,253 synthesized
# cells. The spare flop has its clock tied low and stays off the scan chains.
set spare_mix {
    SDFHx1_ASAP7_75t_R 1
    INVx1_ASAP7_75t_R 2
    INVx2_ASAP7_75t_R 2
    BUFx2_ASAP7_75t_R 1
    BUFx4_ASAP7_75t_R 1
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R 2
    AO22x1_ASAP7_75t_R 1
    OA22x2_ASAP7_75t_R 1
    AOI21x1_ASAP7_75t_R 2
    OAI21x1_ASAP7_75t_R 2
}

# one island at each unit
# Synthesis keeps the unit's name on its registers and clock gates and
# numbers its other gates, so the centroid is that of the registers. The register ring's centroid falls
# in the north strip region, which the island then joins.
set spare_islands {}
foreach {name unit} {
    cw_stop u_cw_stop
    ccw_stop u_ccw_stop
    cw_buf u_cw_buf
    ccw_buf u_ccw_buf
    drain u_drain
    seq u_seq
    cfg u_cfg
} {
    lappend spare_islands [list $name {*}[unit_centroid $unit] $spare_mix]
}
return $spare_islands
