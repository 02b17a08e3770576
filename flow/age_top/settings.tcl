source [file join [file dirname [info script]] .. common stage.tcl]

set design age_top
set place_dir build/age_top/place
set netlist [input_file NETLIST build/age_top/synth/synth.v]
set sdc_file [input_file SDC constraints/age_top/func.sdc]
set threads [input_file LAYOUT_THREADS 8]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4* DFFL* DFFASR* SDF* ICG*}

# hardened tile and SRAM views
set tile_dir build/age_tile/place
set macro_lefs [list $sram_lef [file join $tile_dir age_tile.lef]]
set macro_libraries [list \
    ss [list $sram_lib [file join $tile_dir age_tile_ss.lib]] \
    ff [list $sram_lib [file join $tile_dir age_tile_ff.lib]]]

# floorplan
# The width is a 3.024 um margin, four tile columns of 60.048 um, two plain
# channels of 8.208 um, the 24.192 um spine and a 3.024 um margin, 286.848 um.
# The height is the 56.16 um south band, a 4.32 um channel, two tile rows of
# 69.12 um with 8.64 um between them and a 10.8 um north strip, 218.16 um.
# Tile corners lie on multiples of 0.432 um in x and 2.16 um in y, so that
# sites and M4/M5 tracks line up.
set die_area {0 0 286.848 218.16}
set core_area {1.08 2.16 285.768 216.0}
set outline_aspect {1.3 0.05}
set target_utilization {}
set tap_distance 25
set row_min_width 2.16

# tile array
set hardened_block age_tile
set tile_columns {3.024 71.28 155.52 223.776}
set tile_rows {60.48 138.24}
set spine_x 143.424
set channel_limit 10.0

# south band
# Each direction's four SRAMs stand on the core's south edge as two pairs,
# the clockwise ones at the west end and the counter-clockwise ones at the
# east end. Within a pair the low word is mirrored, so both face a 6.48 um
# pin channel with room for five hold buffers on each input. The pairs stand
# back to back 2.16 um apart. The middle of the band, under the spine, takes
# the ring stops and the inject, weight and result logic beside their pins.
set sram_master fakeram_256x64
set sram_y 2.16
set sram_channel 6.48
set sram_back_gap 2.16
set shard_buffers {u_cw_buf 3.024 u_ccw_buf 201.824}
set macro_halo 1.08
set macro_pin_facing {fakeram_256x64 partner age_tile spine}

# pins
# Every south pin lies in the middle of the band, between the two SRAM groups:
# the ring groups first, then the inject, weight and result groups. North
# pins are 1 um apart with clk on the spine's centre line.
set pin_runs {
    {bottom M5 86.0 118.0 {
        {cw_in_data[*] cw_in_valid cw_in_credit}
        {cw_out_data[*] cw_out_valid cw_out_credit}
    }}
    {bottom M5 120.0 152.0 {
        {ccw_in_data[*] ccw_in_valid ccw_in_credit}
        {ccw_out_data[*] ccw_out_valid ccw_out_credit}
    }}
    {bottom M5 154.0 200.8 {
        {inj_data[*] inj_valid inj_ready}
        {wgt_data[*] wgt_valid wgt_ready}
        {res_data[*] res_valid res_ready}
    }}
    {top M5 92.424 194.424 {
        {scan_in[*] cfg_in_data[*] cfg_in_valid cfg_rst_n cfg_clk clk rst_n scan_en cfg_out_data[*] cfg_out_valid
         scan_out[*]}
    }}
}

# power grid
# M1 and M2 rails, M5 straps over the standard cells, M6 straps over the
# whole die, which also join the tiles' M5 pins and the SRAMs' own M5 straps,
# and an M8/M9 mesh under the bumps. M7 straps join M6 to M8, because the grid
# makes no stacked cut from M6 straight to M8. They stand at the M6 pitch
# rather than the mesh pitch, which halves the M6 run to the next M7 strap.
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.2
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.6
set m7_width 0.544
set m7_spacing 2.156
set m7_pitch 5.4
set m7_offset 2.0
set mesh_width 1.6
set mesh_spacing 3.8
set mesh_pitch 10.8
set mesh_offset 2.0

# bumps
# The pads of both rails stand on one 25 um grid and alternate like a
# checkerboard, VDD where column plus row is even. Each rail then has a pad
# within 25 um of every point between the outer pads. Nine rows fit the
# 218.16 um height with the outer ones 9 um inside the south and north edges,
# and eleven columns stand 17 to 20 um inside the west and east edges. A 16 um
# pad feeds every strap of its rail under it, so each bump becomes several
# feed points on M9.
set bump_pitch 25.0
set bump_origin {20.0 9.0}
set bump_pad 16.0

# scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {clk {32 33 34 35 36 37 38} cfg_clk {39}}
set scan_chain_limit 1000
set scan_order {serpentine 2.16}
set sync_first_stage {*_sync.stage1_q*}

# placement
set signal_routing_layers M2-M7
set place_density 0.55
set setup_repair_options {}
set ring_region {92.424 208.44 194.424 216.0}
# The drain pins take the lower 30 um of each tile's spine edge.
set drain_row_regions {0 {133.0 61.0 154.0 92.0} 1 {133.0 139.0 154.0 170.0}}
set broadcast_width 128
set tree_trunk_buffer BUFx12f_ASAP7_75t_R
set tree_leaf_buffer BUFx4f_ASAP7_75t_R
set tree_channel_offset 4.104
set place_seed 1
set clock_wire_layer M5

# picture
set picture_width 800
