source [file join [file dirname [info script]] .. common stage.tcl]

set design age_tile
set place_dir build/age_tile/place
set netlist [input_file NETLIST build/age_tile/synth/synth.v]
set sdc_file [input_file SDC constraints/age_tile/func.sdc]
set threads [input_file LAYOUT_THREADS 8]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4* DFFL* DFFASR* SDF* ICG*}
set macro_libraries {ss {} ff {}}

# floorplan
# The outline comes from the routed standard-cell area without fill at
# a653de3, 2,361 um2, at 58 % utilization: a core of about 4,071 um2. Die
# sides are multiples of 0.432 um in x and 2.16 um in y so that every copy at
# the top lands on sites and tracks, and the core stands 0.486 um and 0.27 um
# inside them. 32 steps of 2.16 um give a core 68.58 um high, and 139 steps of
# 0.432 um a core 59.076 um wide: 4,051 um2, so 2,361 um2 fills 58.3 % of it,
# and the die takes 4,150 um2. The routed design without fill must hold
# 58 +- 1 %; the placed figure, before the tree and the last repairs, is
# reported beside it.
set die_area {0 0 60.048 69.120}
set core_area {0.486 0.270 59.562 68.850}
set target_utilization 58.0
set utilization_tolerance 1.0
set tap_distance 25

# pins
# Every pin is on the east edge, which faces the feeder spine in columns 0
# and 1. Columns 2 and 3 take the tile mirrored about its y axis. The clock
# trunk and the reset and scan wiring run down the spine too, so clk, rst_n
# and scan share that edge and the tile keeps a single pin edge. Drain pins
# are in the south half, toward the drain under the spine, and the clock and
# stall pins near the middle.
set pin_runs {
    {right M4 1.0 68.12 {
        {drain_data[*]}
        {drain_read drain_addr[*]}
        {clk rst_n feed_stall feed_first feed_last}
        {feed_act[*]}
        {feed_wgt[*]}
        {scan_en scan_in[*] scan_out[*]}
    }}
}

# power grid
set supply_pin_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.2

# scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {clk {0 1 2 3}}
set scan_chain_limit 1000
# A QN output drives its successor's SI as well as its logic, so each hop is
# wire on a weak driver. Serpentine strips left hops of up to 64 um between
# clock groups, and with coupling those drivers missed setup by up to 156 ps
# (runs/release_1.6.rst), so each band is run as a short path.
set scan_order short
set scan_by_clock_net 1
set sync_first_stage {}

# placement
set signal_routing_layers M2-M5
set place_density 0.60
# Setup repair keeps the synthesized logic and pin order. Rebuilt cones made
# the tile 20 um2 larger and drew 0.09 mW more, for 7 ps of slack it had no
# use for.
set setup_repair_options {-skip_pin_swap}
set place_seed 1

# SLVT cones
# Synthesis builds the tile for 893 ps. At 800 ps its multiply-accumulate
# paths then miss or come within 30 ps of the clock (runs/release_1.5.rst,
# path table): operands to products, products to both accumulator halves and
# to the shadow bank, and the accumulators' own loop. Their gates on paths
# under the margin take SLVT at placement, after the tree and on the global
# routes, each time ahead of the repair, which otherwise turns some back.
set slvt_cones {
    operand_to_product {input_act* input_wgt*} products*
    product_to_accum {products* product_first*} *accum_*
    accum_to_accum *accum_* *accum_*
    shadow {} g_shadow.shadow*
}
set slvt_margin 30.0
set slvt_limit_pct 24.0
set slvt_rounds 5
set clock_wire_layer M5

# picture
set picture_width 280
