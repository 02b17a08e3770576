source [file join [file dirname [info script]] route_settings.tcl]

open_layout [file join $place_dir placed.odb]
read_constraints
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers

# port buffers
buffer_bare_inputs $port_buffer
detailed_placement
estimate_parasitics -placement

# SRAM clock pins
# The builder would put the SRAMs on one macro tree with the tiles and clock
# them far from their own registers, so they wait off the tree until it is built.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set pin [$inst findITerm $sram_clock_pin]
        lappend sram_pins $pin
        $pin disconnect
    }
}

# clock tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}[tool_options CTS_OPTIONS]

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# that drives the nearest leaf of the ungated register tree. The SRAM is then
# clocked with that leaf's registers, and its 25 fF pin loads no leaf net.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set leaves {}
foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {![string match BUF* [[$inst getMaster] getName]] || [$output getNet] eq "NULL"} continue

    # a leaf drives register clock pins alone, and no clock gate
    set leaf 1
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] ne "CLK"
                || [string match ICG* [[[$iterm getInst] getMaster] getName]])} {
            set leaf 0
        }
    }
    if {!$leaf} continue

    # walk up to the clock port, through buffers only
    set input [[$inst findITerm A] getNet]
    set net $input
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            set net NULL
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$net ne "NULL" && [[lindex [$net getBTerms] 0] getName] eq "clk"} {
        lappend leaves $inst $input
    }
}
if {![llength $leaves]} {
    error "no ungated leaf of the clk tree"
}

foreach pin $sram_pins {
    lassign [$pin getAvgXY] found x y
    set best ""
    set nearest 1e18
    foreach {leaf input} $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $input
        }
    }
    set sram [[$pin getInst] getName]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] clkbuf_sram_$sram]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    set net [odb::dbNet_create $block clknet_sram_$sram]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    puts "$sram clock from [$best getName], [expr {$nearest / 1000.0}] um away"
}
global_connect
detailed_placement

# budgets against the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage cts_tree

# repair
repair_both_modes
detailed_placement
check_placement
estimate_parasitics -placement

report_stage cts
save_layout cts
