source [file join [file dirname [info script]] route_settings.tcl]

open_layout [file join $route_dir eco.odb]
set ::clock_tree_built 1
read_constraints

# fill on the ECO's layers only
# Filler cells stay where the start had them, since no cell moved.
density_fill -rules [file join [file dirname [info script]] spare_fill.json]

# checks
set drc_report [file join $route_dir reports final_drc.rpt]
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
set violations [regexp -all {violation type} [read $channel]]
close $channel
puts "router violations: $violations"
if {$violations} {
    error "$violations violations after fill, see $drc_report"
}

# extraction
extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $route_dir final.spef]
read_spef [file join $route_dir final.spef]
report_stage final

save_layout final
write_verilog [file join $route_dir final.v]
write_abstract_lef -bloat_occupied_layers [file join $route_dir $design.lef]
