source [file join $flow_root common quiet_nets.tcl]

# holding cells
# BUFx5 and INVx5 hold about as well as BUFx4f, the weakest driver allowed.
set quiet_buffer BUFx4f_ASAP7_75t_R
set quiet_inverter INVx5_ASAP7_75t_R
set quiet_holding_cells {BUFx4f_* BUFx5_* BUFx6f_* BUFx8_* BUFx10_* BUFx12_* BUFx12f_* BUFx16f_*
    INVx5_* INVx6_* INVx8_* INVx11_* INVx13_*}
set quiet_barred_vt *_SL

# repeaters
# 0.5 kohm is 24.6 um of M4 at the 0.0203 kohm/um of setRC.tcl, the most
# resistive layer that carries long runs (M5 25.9 um, M6 and M7 40 um).
set quiet_reach 24.6
set quiet_reach_tolerance 1.1
set quiet_fanout 24
set quiet_block_margin 1.5
set quiet_grid_step 2.16
# The tile's trees stay open to hold repair, which pads a few scan_en
# branches for shift. Kept, they changed the tile's timing views enough that
# the top took about 700 more hold cells.
set quiet_keep_nets 0

# one free track beside the wire, minimum width
create_ndr -name quiet_spacing -spacing {M4:M5 0.072}

# trees
quiet_tree sync_reset [list [quiet_port_net rst_n]]
quiet_tree scan_en [list [quiet_port_net $scan_enable_port]]
quiet_enables gate_enable ICG* ENA

global_connect
detailed_placement
quiet_finish quiet_spacing [file join $route_dir reports quiet_nets.rpt]
estimate_parasitics -placement
