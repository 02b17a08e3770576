source [file join [file dirname [info script]] route_settings.tcl]
source [file join $flow_root common vt.tcl]

open_layout [file join $place_dir placed.odb]
read_constraints
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers

# port buffers
# The last flop of a scan chain drives its scan_out port and logic, and only
# repair put a buffer there, which a changed tree can leave out.
buffer_bare_inputs $port_buffer
buffer_bare_outputs $port_buffer
detailed_placement
estimate_parasitics -placement

# clock tree
source [file join $flow_root age_tile clock_tree.tcl]

# budgets against the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage cts_tree

# SLVT on the named cones ahead of the repair
slvt_stage cts $route_dir

# quiet nets
source [file join $flow_root age_tile quiet_nets.tcl]

# repair
repair_both_modes
detailed_placement
check_placement
estimate_parasitics -placement

report_stage cts
save_layout cts

# tree report
# The report times the saved tree in a session of its own, because latency at
# SS is read per pin and this session holds both corners.
set ::env(CLOCK_TREE_DB) [file join $route_dir cts.odb]
set ::env(CLOCK_TREE_REPORT) [file join $route_dir reports clock_tree.rpt]
set ::env(CLOCK_TREE_SPEF) ""
exec [info nameofexecutable] -threads $threads -no_init -exit \
    [file join $flow_root .. scripts tile_clock_tree.tcl] >@ stdout 2>@ stderr
