source [file join [file dirname [info script]] .. common spares.tcl]

# mix of each island
# Nine islands of 14 cells are 126, about 1 % of the 11,899 synthesized
# cells. The spare flop has its clock tied low and stays off the scan chains.
set spare_mix {
    SDFHx1_ASAP7_75t_R 1
    INVx1_ASAP7_75t_R 1
    INVx2_ASAP7_75t_R 2
    BUFx2_ASAP7_75t_R 1
    BUFx4_ASAP7_75t_R 1
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R 2
    AO22x1_ASAP7_75t_R 1
    OA22x2_ASAP7_75t_R 1
    AOI21x1_ASAP7_75t_R 1
    OAI21x1_ASAP7_75t_R 1
}

# islands on a 3 by 3 grid over the core, named by compass point
lassign $core_area core_x0 core_y0 core_x1 core_y1
set spare_islands {}
foreach {row_name row_step} {s 1 {} 3 n 5} {
    foreach {column_name column_step} {w 1 {} 3 e 5} {
        set name $row_name$column_name
        if {$name eq ""} {
            set name c
        }
        lappend spare_islands [list $name \
            [expr {$core_x0 + ($core_x1 - $core_x0) * $column_step / 6.0}] \
            [expr {$core_y0 + ($core_y1 - $core_y0) * $row_step / 6.0}] $spare_mix]
    }
}
return $spare_islands
