source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach file $cell_lefs {
    read_lef $file
}
read_libraries ss
read_verilog $netlist
link_design $design

initialize_floorplan -site $site -die_area $die_area -core_area $core_area
source $tracks_tcl

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

save_stage floorplan
