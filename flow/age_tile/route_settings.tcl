source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_root common layout.tcl]

set route_dir build/age_tile/route
set shift_sdc_file constraints/age_tile/shift.sdc
# each input port drives one register, or the root of one buffer tree
set port_buffer BUFx2_ASAP7_75t_R

# clock tree
# Each of the five stage gates drives up to 1,024 registers from the east
# edge, so the tree is four levels deep behind the gate, and each accumulator
# high-half gate drives 16. Low-Vt buffers keep the insertion delay near
# 190 ps at SS.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 32
set clock_cluster_diameter 20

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
