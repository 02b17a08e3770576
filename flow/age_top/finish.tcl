source [file join [file dirname [info script]] route_settings.tcl]

open_layout [file join $route_dir [input_file FINISH_FROM cure].odb]
set ::clock_tree_built 1
read_constraints

# fill
filler_placement $fill_cells
global_connect
check_placement
density_fill -rules [file join [file dirname [info script]] fill.json]

# checks
set drc_report [file join $route_dir reports final_drc.rpt]
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
puts "router violations: [regexp -all {violation type} [read $channel]]"
close $channel

# extraction
extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $route_dir final.spef]
read_spef [file join $route_dir final.spef]
report_stage final

save_layout final
write_verilog [file join $route_dir final.v]
write_abstract_lef -bloat_occupied_layers [file join $route_dir $design.lef]
