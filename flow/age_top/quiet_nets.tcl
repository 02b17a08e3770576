source [file join $flow_root common quiet_nets.tcl]

# holding cells
# BUFx5 and INVx5 hold about as well as BUFx4f, the weakest driver allowed.
set quiet_holding_cells {BUFx4f_* BUFx5_* BUFx6f_* BUFx8_* BUFx10_* BUFx12_* BUFx12f_* BUFx16f_*
    INVx5_* INVx6_* INVx8_* INVx11_* INVx13_*}
set quiet_barred_vt *_SL

# repeaters
# 0.5 kohm is 24.6 um of M4 at the 0.0203 kohm/um of setRC.tcl, the most
# resistive layer that carries long runs (M5 25.9 um, M6 and M7 40 um).
set quiet_reach 24.6
set quiet_reach_tolerance 1.1
set quiet_fanout 32
set quiet_block_margin 1.5
set quiet_grid_step 2.16
# Kept from later repairs, since setup repair put BUFx2 into the reset trees.
set quiet_keep_nets 1

# one free track beside the wire, minimum width
create_ndr -name quiet_spacing -spacing {M4:M5 0.072 M6:M7 0.096}

# trees
# At the top the quiet nets run beside the weight trees, whose edges take
# about 10 ps at FF, so their trees take BUFx8, and the enables BUFx6f. The
# gating and reset outputs of the synchronizers are timed at 800 ps and take
# low Vt.
set quiet_reset_ports {rst_n cfg_rst_n}
set quiet_sync_cells *_rst_sync.stage*
set quiet_sync_clear RESETN
set quiet_buffer BUFx8_ASAP7_75t_R
set quiet_inverter INVx8_ASAP7_75t_R
quiet_tree async_reset [lmap port $quiet_reset_ports { quiet_port_net $port }]
quiet_tree scan_en [list [quiet_port_net $scan_enable_port]]
set quiet_buffer BUFx6f_ASAP7_75t_L
set quiet_inverter INVx6_ASAP7_75t_L
quiet_synchronized sync_reset $quiet_sync_cells $quiet_sync_clear
set quiet_buffer BUFx6f_ASAP7_75t_R
quiet_enables gate_enable ICG* ENA

global_connect
detailed_placement
quiet_finish quiet_spacing [file join $route_dir reports quiet_nets.rpt]
estimate_parasitics -placement
