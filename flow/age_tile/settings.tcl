source [file join [file dirname [info script]] .. common stage.tcl]

set design age_tile
set place_dir build/age_tile/place
set netlist [input_file NETLIST build/age_tile/synth/synth.v]
set sdc_file [input_file SDC constraints/age_tile/func.sdc]
set threads [input_file LAYOUT_THREADS 8]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4* DFFL* DFFASR* SDF* ICG*}
set macro_libraries {ss {} ff {}}

# floorplan
# The synthesized area is 1,905 um2, and 2,112 um2 once the 2,838 flops take
# their scan twins. Repair buffers and the clock tree add 8 to 24 %, so about
# 2,450 um2 is placed in the end, and 58 % of that sets a core of 4,240 um2.
# The growth band maps to 54 to 62 %, and some of it comes only with the tree,
# hence the tolerance of 5 points at placement. Die sides are multiples of
# 0.432 um and 2.16 um so that every copy at the top lands on sites and tracks.
set die_area {0 0 60.912 71.280}
set core_area {0.486 0.270 60.426 71.010}
set target_utilization 58.0
set utilization_tolerance 5.0
set tap_distance 25

# pins
# Every pin is on the east edge, which faces the feeder spine in columns 0
# and 1. Columns 2 and 3 take the tile mirrored about its y axis. The clock
# trunk and the reset and scan wiring run down the spine too, so clk, rst_n
# and scan share that edge and the tile keeps a single pin edge. Drain pins
# are in the south half, toward the drain under the spine, and the clock and
# stall pins near the middle.
set pin_runs {
    {right M4 1.0 70.28 {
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
set scan_strip 2.16
set sync_first_stage {}

# placement
set signal_routing_layers M2-M5
set place_density 0.60
set place_seed 1
set clock_wire_layer M5

# picture
set picture_width 280
