create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift mode: scan_en is held high, which also opens every clock gate through its
# test enable
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set register_ring [at_mean_arrival cfg_clk]

# every port, on the clock of the registers behind it
set register_ring_inputs [get_ports {cfg_in_valid cfg_in_data* scan_in[39]}]
set register_ring_outputs [get_ports {cfg_out_valid cfg_out_data* scan_out[39]}]
set compute_inputs [delete_from_list [all_inputs -no_clocks] [get_ports {rst_n cfg_rst_n}]]
set compute_inputs [delete_from_list $compute_inputs $register_ring_inputs]
set compute_outputs [delete_from_list [all_outputs] $register_ring_outputs]
set_input_delay {*}$compute -max 2500 $compute_inputs
set_input_delay {*}$compute -min 0 $compute_inputs
set_output_delay {*}$compute -max 2500 $compute_outputs
set_output_delay {*}$compute -min 0 $compute_outputs
set_input_delay {*}$register_ring -max 2500 $register_ring_inputs
set_input_delay {*}$register_ring -min 0 $register_ring_inputs
set_output_delay {*}$register_ring -max 2500 $register_ring_outputs
set_output_delay {*}$register_ring -min 0 $register_ring_outputs

source [file join [file dirname [info script]] crossings.sdc]
