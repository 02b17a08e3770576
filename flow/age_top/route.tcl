source [file join [file dirname [info script]] route_settings.tcl]

open_layout [file join $route_dir cts.odb]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $signal_routing_layers $routing_adjustment

# long nets apart
# The write data into the memories runs as buses of up to 130 um on M6, and
# the feeder broadcasts and the weight row as long. With coupling, a bit
# switching beside another moved its stage delay by up to 53 ps, early for
# hold into the memories and late for setup at the feeders
# (runs/release_1.6.rst). Every net into a memory or tile and every longer net
# gets the wider spacing.
space_long_nets spaced_signal $spaced_net_length 1

# global route
global_route -congestion_report_file [file join $route_dir reports congestion.rpt] {*}[tool_options GRT_OPTIONS]
estimate_parasitics -global_routing
report_stage global_route

# repair with coupling on the global routes
# Long nets at the top lost up to 230 ps with coupling, more than the repair
# on the routed design could buy back with sizes alone. On the global routes
# it can still buffer them, so setup is repaired there with the estimate on.
global_route -start_incremental
repair_setup_with_coupling $setup_repair_options $setup_margin
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route_coupled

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
