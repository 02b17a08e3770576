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
# The trunk runs from the north clk pin down the spine's centre line to a
# pair of row drivers for each row of tile clock pins and to the band's hub,
# which stands beside the row-0 drivers and feeds the tap of the top's leaf
# tree. The drivers are strong buffers placed by script. Trunk nets take the
# minimum width with one free track on each side on M6 and M7. The root's net
# and the row nets, which run 70 to 120 um, take 0.16 um instead, the next
# legal width (twice the minimum is illegal), which took the farthest tile pin
# from about 128 to 92 ps at SS in the placed estimate.
set trunk_north_gap 4.32
set trunk_row_offset 1.0
set band_hub_y 88.0
# One tap takes every top sink, so that the builder balances the gated
# branches against the plain registers. Sixteen taps in four branches were
# tried and dropped: the builder balances each tap's tree only within itself,
# so taps of plain registers clocked 100 ps ahead of those with gates.
# SLVT leaf trees took 15 ps off them, but raised the top's own power from
# about 26.2 to 26.95 mW, over its 26.7 mW goal, so they stay low-Vt.
set clock_tap_count 1
set trunk_root_buffer BUFx16f_ASAP7_75t_L
set trunk_row_buffer BUFx12f_ASAP7_75t_L
# A second stage on each row's branch clocks the tiles about 20 ps later. The
# top's leaf tree keeps the top's registers some 50 ps behind the tiles', and
# with one stage the tile-to-top hold pads took the top to 3,514 um2 of cell
# area at sign-off of 0061860, over its 3,500 um2 goal.
set trunk_row_stages 2
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_trim_buffers {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L}
set trunk_layers M6-M7
set trunk_rule clock_trunk
set trunk_spacing {M6:M7 0.096}
set trunk_wide_rule clock_trunk_wide
set trunk_wide_width {M6:M7 0.16}

# The band's branch starts with this many stages and is then lengthened or
# shortened until the mean arrival at the top's registers meets that of the
# tiles' registers (tile pin plus the tile's own tree from its timing view).
set band_stages 1
set band_min_stages 0
set band_balance_tolerance 3.0

# Routing slows the trunk to the tile pins more than the placed estimate
# does: on the first routed top of this tree the top's registers came 13.8 ps
# earlier against the tiles' at SS than estimated, and 1.3 ps later at FF.
# The estimate therefore aims the top's registers this much later than the
# tiles' (ps).
set band_balance_offsets {ss 13.8 ff -1.3}

# leaf trees under the taps
set tap_buffer BUFx12f_ASAP7_75t_L
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 32
set clock_cluster_diameter 20

# SRAM clocks
set sram_clock_pin clk
set sram_clock_buffer BUFx6f_ASAP7_75t_L
set sram_chain_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set sram_tap_reach 60.0
set sram_clock_gate ICG*
set sram_gate_delay 45.0
set sram_window_margin 5.0
# With the SRAM clocks 8 ps ahead of the band's mean, the write data from the
# ring stops, padded for hold at FF, missed setup at SS by up to 26 ps with
# coupling on the pads' long nets. With the clocks 10 ps behind the mean, no
# SRAM end missed with coupling (runs/release_1.8.rst).
set sram_clock_lead -10.0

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
