create_clock -name clk -period 800 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode: scan_en is held low, and with it the test enable of every clock gate
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set register_ring [at_mean_arrival cfg_clk]

# ring links
set ring_inputs [get_ports {cw_in_valid cw_in_data* cw_out_credit ccw_in_valid ccw_in_data* ccw_out_credit}]
set ring_outputs [get_ports {cw_in_credit cw_out_valid cw_out_data* ccw_in_credit ccw_out_valid ccw_out_data*}]
set_input_delay {*}$compute -max 490 $ring_inputs
set_input_delay {*}$compute -min 0 $ring_inputs
set_output_delay {*}$compute -max 490 $ring_outputs
set_output_delay {*}$compute -min 0 $ring_outputs

# inject, weight and result ports
set core_inputs [get_ports {inj_valid inj_data* wgt_valid wgt_data* res_ready}]
set core_outputs [get_ports {inj_ready wgt_ready res_valid res_data*}]
set_input_delay {*}$compute -max 357 $core_inputs
set_input_delay {*}$compute -min 0 $core_inputs
set_output_delay {*}$compute -max 357 $core_outputs
set_output_delay {*}$compute -min 0 $core_outputs

# register ring
set_input_delay {*}$register_ring -max 2500 [get_ports {cfg_in_valid cfg_in_data*}]
set_input_delay {*}$register_ring -min 0 [get_ports {cfg_in_valid cfg_in_data*}]
set_output_delay {*}$register_ring -max 2500 [get_ports {cfg_out_valid cfg_out_data*}]
set_output_delay {*}$register_ring -min 0 [get_ports {cfg_out_valid cfg_out_data*}]

# scan ports
# they carry no data in this mode and keep the shift mode's share of the period (a
# quarter on each side), so their hold checks stay in place. Chain 39 runs through the
# cfg_clk registers, the other chains and scan_en through clk.
set compute_scan_inputs [get_ports {scan_en scan_in[*]}]
set compute_scan_outputs [get_ports {scan_out[*]}]
set compute_scan_inputs [delete_from_list $compute_scan_inputs [get_ports {scan_in[39]}]]
set compute_scan_outputs [delete_from_list $compute_scan_outputs [get_ports {scan_out[39]}]]
set_input_delay {*}$compute -max 223 $compute_scan_inputs
set_input_delay {*}$compute -min 0 $compute_scan_inputs
set_output_delay {*}$compute -max 223 $compute_scan_outputs
set_output_delay {*}$compute -min 0 $compute_scan_outputs
set_input_delay {*}$register_ring -max 1250 [get_ports {scan_in[39]}]
set_input_delay {*}$register_ring -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$register_ring -max 1250 [get_ports {scan_out[39]}]
set_output_delay {*}$register_ring -min 0 [get_ports {scan_out[39]}]

source [file join [file dirname [info script]] crossings.sdc]
