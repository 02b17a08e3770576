source [file join [file dirname [info script]] route_settings.tcl]
source [file join $flow_root common vt.tcl]

open_layout [file join $place_dir placed.odb]
read_constraints
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers

# port buffers
buffer_bare_inputs $port_buffer
detailed_placement
estimate_parasitics -placement

# clock tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}[tool_options CTS_OPTIONS]

# budgets against the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage cts_tree

# SLVT on the named cones ahead of the repair
slvt_stage cts $route_dir

# repair
repair_both_modes
detailed_placement
check_placement
estimate_parasitics -placement

report_stage cts
save_layout cts
