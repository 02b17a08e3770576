source [file join [file dirname [info script]] route_settings.tcl]
source [file join $flow_root common vt.tcl]

open_layout [file join $route_dir cts.odb]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $signal_routing_layers $routing_adjustment

# global route
global_route -congestion_report_file [file join $route_dir reports congestion.rpt] {*}[tool_options GRT_OPTIONS]
estimate_parasitics -global_routing
report_stage global_route

# SLVT on the named cones ahead of the repair
slvt_stage global_route $route_dir

# repair on routed wires
global_route -start_incremental
repair_both_modes
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route_repaired

# antennas
if {[check_antennas]} {
    repair_antennas
    check_antennas
}

# detailed route
detailed_route -or_seed $router_seed -output_drc [file join $route_dir reports route_drc.rpt] \
    {*}[tool_options DRT_OPTIONS]

save_layout route
