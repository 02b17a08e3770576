source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_root common layout.tcl]

set route_dir build/age_tile/route
set shift_sdc_file constraints/age_tile/shift.sdc
# each input port drives one register, or the root of one buffer tree
set port_buffer BUFx2_ASAP7_75t_R

# clock tree
# The tree is built by script (clock_tree.tcl). A port buffer beside the clk
# pin drives one trunk buffer at the centre of eight taps, and each tap the
# gate clones and balance buffers nearest it. Every clock gate is cloned once
# for each 130 registers or part of them, so the product gate's 514 take four
# clones, and again until no clone's registers span more than 50 um (half the
# perimeter of their box). Each clone drives leaf buffers of at most 32
# registers. Against leaves of 16 that took 75 leaf buffers away and 5 ps off
# the skew from early min to late max. Every cell of the tree is SLVT, under
# 2 % of the cells. SLVT on the trunk alone took 17 ps off the latest arrival.
set clock_port_name clk
set clock_port_buffer BUFx12f_ASAP7_75t_SL
set clock_port_buffer_inset 2.0
set clock_trunk_buffer BUFx24_ASAP7_75t_SL
set clock_trunk_buffers 1
set clock_trunk_taps 8
set clock_tap_buffer BUFx16f_ASAP7_75t_SL
set clock_gate_pattern ICG*
set clock_gate_clock CLK
set clock_gate_enable ENA
set clock_gate_test SE
set clock_gate_output GCLK
set clock_clone_registers 130
set clock_clone_span 50
set clock_leaf_registers 32
set clock_leaf_buffer BUFx8_ASAP7_75t_SL
set clock_balance_buffer BUFx2_ASAP7_75t_SL
# Gates, leaves and balance buffers are sized to bring every leaf to the
# slowest branch's fastest arrival (clock_balance_quantile 1.0). Balance
# buffers may be delay cells.
set clock_balance_quantile 1.0
set clock_gate_sizes [lmap size {1 2 3 4 5} { string cat ICGx $size _ASAP7_75t_SL }]
set clock_leaf_sizes [lmap size {2 3 4 4f 5 6f 8 10 12f} { string cat BUFx $size _ASAP7_75t_SL }]
set clock_balance_sizes [concat [lmap size {1 2 3 4} { string cat HB $size xp67_ASAP7_75t_SL }] \
    [lmap size {2 3 4f} { string cat BUFx $size _ASAP7_75t_SL }]]
# Trunk nets keep minimum width with one free track on each side. Twice the
# minimum width is not a legal width on M4 and M5.
set clock_trunk_rule clock_trunk
set clock_trunk_spacing {M4 0.072 M5 0.072}

# repair after the tree
# Setup is repaired to the clock alone. The repair adds its own allowance for
# the wires to come, and routing gained 8 to 10 ps on it. Hold keeps 5 ps
# inside the tile, because flat timing at the top reads hold inside a block a
# few ps worse than the block alone.
set setup_margin 0
set hold_margin 5
# Hold is mended with delay cells as well as buffers. Nearly every hold cell
# now stands on a port input, where one delay cell takes the place of two or
# three buffers: 4 um2 and 0.06 mW less than buffers alone.
set hold_cells [lmap size {1 2 3 4} { string cat HB $size xp67_ASAP7_75t_R }]

# routing
set clock_routing_layers M4-M5
set routing_adjustment 0.25
set router_seed 1

# finish
# Each gap takes fillers of its neighbours' threshold voltage, so every flavour
# in use needs its own set.
set fill_cells [concat {*}[lmap vt {L R SL} {
    lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { string cat $cell _ASAP7_75t_ $vt }
}]]
