source [file join [file dirname [info script]] route_settings.tcl]
source [file join $flow_root common eco.tcl]

open_layout [file join $route_dir route.odb]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers

# timing from extraction
set reports [file join $route_dir reports]
file mkdir $reports
extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $route_dir eco_before.spef]
read_spef [file join $route_dir eco_before.spef]
set report [open [file join $reports eco.rpt] w]
eco_figures before $report

# repair
set instances [eco_instances]
set nets [eco_nets]
set locations [eco_locations]
global_route -start_incremental

# spare islands
# They go in on the routed design, so that they take free sites beside the
# units and leave every placed cell and wire of the design where it was.
insert_spares [source [file join [file dirname [info script]] spares.tcl]]

# Each sign-off mode is repaired as it stands, with scan_en held by its own
# constraints, so that only misses that sign-off would see take new cells.
eco_repair func $report
read_sdc $shift_sdc_file
eco_repair shift $report
read_constraints
eco_repair_scan_enable $report

# Cells that repair left alone are locked while the new and resized ones are
# legalized, so that no wire of an untouched net has to move.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $instances $name]
            && [dict get $instances $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set changes [eco_changes $instances $report]
set touched [eco_touched_nets $instances $nets [eco_moved_since $locations]]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts $report "nets rerouted [llength $touched]"

# incremental route
if {$changes} {
    set drc_report [file join $reports eco_drc.rpt]
    detailed_route -or_seed $router_seed -output_drc $drc_report {*}[tool_options DRT_OPTIONS]
    set channel [open $drc_report]
    set violations [regexp -all {violation type} [read $channel]]
    close $channel
    puts $report "router violations $violations"
    if {$violations} {
        close $report
        error "the ECO route left $violations violations, see $drc_report"
    }
    extract_parasitics -ext_model_file $rcx_rules
    write_spef [file join $route_dir eco_after.spef]
    read_spef [file join $route_dir eco_after.spef]
    eco_figures after $report
} else {
    puts $report "no change, routing untouched"
}

# repair timed with coupling
# Each mode is repaired as sign-off times it, now with the layout tool's
# estimate of switching neighbours, which ends before the layout is saved.
# Shift mode sees a 10 ns clock, so its hold repair can put delay cells on
# paths that func mode needs for setup, and func mode is repaired once more.
set instances [eco_instances]
repair_with_coupling $rcx_rules $hold_cells $setup_repair_options
read_sdc $shift_sdc_file
repair_with_coupling $rcx_rules $hold_cells $setup_repair_options
read_constraints
repair_with_coupling $rcx_rules $hold_cells $setup_repair_options
puts $report "repair timed with coupling:"
eco_changes $instances $report
extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $route_dir eco_coupled.spef]
read_spef [file join $route_dir eco_coupled.spef]
eco_figures coupled $report
close $report

set channel [open [file join $reports eco.rpt]]
puts [read $channel]
close $channel
report_stage eco
save_layout eco
