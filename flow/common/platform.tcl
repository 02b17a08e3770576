set platform_dir [file join $::env(FLOW_HOME) platforms asap7]

set tech_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set cell_lefs [lmap vt {L R SL} { file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set sram_lef [file join $platform_dir lef fakeram_256x64.lef]
set sram_lib [file join $platform_dir lib NLDM fakeram_256x64.lib]
set tracks_tcl [file join $platform_dir openRoad make_tracks.tcl]
set layer_rc_tcl [file join $platform_dir setRC.tcl]

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L

# corner names follow the cell libraries (SS 0.63 V 100 C, FF 0.77 V 0 C)
proc cell_libraries {corner} {
    set corner [string toupper $corner]
    set dir [file join $::platform_dir lib NLDM]
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files [file join $dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib.gz]
        }
        lappend files [file join $dir asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    }
    return $files
}
