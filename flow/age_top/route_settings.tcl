source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_root common layout.tcl]

set route_dir [input_file ROUTE_DIR build/age_top/route]
set shift_sdc_file constraints/age_top/shift.sdc
set port_buffer BUFx4f_ASAP7_75t_R

# routed tile views
# The tile's abstract is the same at placement and after routing, so only its
# timing views change here.
set tile_route_dir build/age_tile/route
set macro_libraries [list \
    ss [list $sram_lib [file join $tile_route_dir age_tile_ss.lib]] \
    ff [list $sram_lib [file join $tile_route_dir age_tile_ff.lib]] \
    tt [list $sram_lib [file join $tile_route_dir age_tile_tt.lib]]]

# clock tree
# The builder reads each tile's own tree (about 190 ps at SS) from its timing
# view and reaches the tile's clock pin that much before the top's registers,
# whose mean arrival ends near 320 ps.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 32
set clock_cluster_diameter 20
set sram_clock_pin clk
set sram_clock_buffer BUFx4f_ASAP7_75t_L
set sram_tap_reach 60.0
set sram_clock_gate ICG*
set sram_gate_delay 45.0

# repair after the tree
set setup_margin 10
set hold_margin -0.01
# Hold repair may use the delay cells, which the stock list bars from every
# other repair. One of them takes the place of a chain of two to four buffers
# on the port inputs, whose registers are clocked late against the mean.
set hold_cells [lmap size {1 2 3 4} { string cat HB $size xp67_ASAP7_75t_R }]

# routing
set clock_routing_layers M5-M7
set routing_adjustment 0.25
set router_seed 1
set spaced_net_length 100

# finish
set fill_cells [concat {*}[lmap vt {L R SL} {
    lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { string cat $cell _ASAP7_75t_ $vt }
}]]
