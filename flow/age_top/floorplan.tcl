source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_libraries ss
read_verilog $netlist
link_design $design

initialize_floorplan -site $site -die_area $die_area -core_area $core_area
source $tracks_tcl

save_stage floorplan
