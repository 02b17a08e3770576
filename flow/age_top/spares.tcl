source [file join [file dirname [info script]] .. common spares.tcl]

# mix of each island
# Six islands of 17 cells and the register ring's of 33 are 135, about 1 % of
# the 11,274 synthesized cells. The spare flop has its clock tied low and
# stays off the scan chains.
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

# The register ring's island has twice the logic of the others, because the
# release 1.4 ECO used all of its logic but two inverters for one register and
# one status bit.
set register_ring_mix {}
foreach {master count} $spare_mix {
    lappend register_ring_mix $master [expr {[string match SDFH* $master] ? $count : 2 * $count}]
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
    set mix [expr {$name eq "cfg" ? $register_ring_mix : $spare_mix}]
    lappend spare_islands [list $name {*}[unit_centroid $unit] $mix]
}
return $spare_islands
