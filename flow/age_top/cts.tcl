source [file join [file dirname [info script]] route_settings.tcl]

open_layout [file join $place_dir placed.odb]
read_constraints
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers

# port buffers
buffer_bare_inputs $port_buffer
buffer_bare_outputs $port_buffer
detailed_placement
estimate_parasitics -placement

# SRAM clock pins
# The builder would put the SRAMs on one macro tree with the tiles and clock
# them far from their own registers, so they wait off the tree until it is built.
# An SRAM behind its own clock gate waits with the gate, which then stands
# beside the SRAM's clock pin with a buffer after it, since the gate alone
# would drive the 25 fF pin with a 230 ps edge at SS.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pin [$inst findITerm $sram_clock_pin]
    set gate NULL
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match $sram_clock_gate [[[$iterm getInst] getMaster] getName]]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate ne "NULL"} {
        lassign [$pin getAvgXY] found x y
        set gated_net [$pin getNet]
        $pin disconnect
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] clkbuf_sram_[$inst getName]_gate]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $gated_net
        set net [odb::dbNet_create $block clknet_sram_[$inst getName]_gate]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $pin connect $net
        $gate setLocation $x $y
        set pin [$gate findITerm CLK]
    }
    lappend sram_pins $inst $pin
    $pin disconnect
}

# trunk, taps and leaf trees
source [file join $flow_root age_top clock_tree.tcl]

# SRAM clocks
source [file join $flow_root age_top sram_clocks.tcl]

# band balance with the SRAMs' loads
unset_timing_derate
set band_count [balance_branch band clkbuf_trunk_root clkbuf_trunk_hub $band_count]

# trunk rule, layers and keep
lassign [trunk_objects] trunk_nets trunk_cells
foreach net $trunk_nets {
    if {[$net getNonDefaultRule] eq "NULL"} {
        assign_ndr -ndr $trunk_rule -net [$net getName]
    }
}
limit_net_layers [get_nets [lmap net $trunk_nets { $net getName }]] $trunk_layers
set_dont_touch [get_nets [lmap net $trunk_nets { $net getName }]]
set_dont_touch [get_cells $trunk_cells]
global_connect
detailed_placement

# budgets against the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage cts_tree

# The tree's report is written with the derates off, so that the late times
# are those of SS and the early ones those of FF, each the middle of its
# derated range.
unset_timing_derate
write_clock_tree_report [file join $route_dir reports clock_tree.rpt] [list SS max $tile_library FF min $tile_early_library]
read_constraints

# quiet nets
source [file join $flow_root age_top quiet_nets.tcl]

# repair
repair_both_modes
detailed_placement
check_placement
estimate_parasitics -placement

report_stage cts
save_layout cts
