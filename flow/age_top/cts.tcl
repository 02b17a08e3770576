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

# clock tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}[tool_options CTS_OPTIONS]

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net of
# the ungated register tree that brings its arrival closest to the mean
# arrival of the band's registers. Its 25 fF pin then loads no leaf net.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc clock_arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $late
}

# taps: every buffer output of the ungated tree, reached from clk through
# buffers alone
set taps {}
foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {![string match BUF* [[$inst getMaster] getName]] || [$output getNet] eq "NULL"
            || [[$output getNet] getSigType] ne "CLOCK"} continue
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            set net NULL
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$net ne "NULL" && [[lindex [$net getBTerms] 0] getName] eq "clk"} {
        lappend taps $inst [$output getNet]
    }
}
if {![llength $taps]} {
    error "no buffer in the ungated clk tree"
}

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# band registers: clk registers of the top below the south tile row
set band_top [expr {round([lindex $tile_rows 0] * [$block getDbUnitsPerMicron])}]
set band_arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    if {[lindex [$inst getLocation] 1] < $band_top} {
        lappend band_arrivals [clock_arrival $pin]
    }
}
set band_mean [expr {[tcl::mathop::+ {*}$band_arrivals] / [llength $band_arrivals]}]
puts [format "band registers: %d, clock arrival %.1f to %.1f ps, mean %.1f ps" [llength $band_arrivals] \
    [tcl::mathfunc::min {*}$band_arrivals] [tcl::mathfunc::max {*}$band_arrivals] $band_mean]

# The arrival at the pin is guessed from the tap's own arrival and its distance
# at 0.6 ps/um plus 25 ps a buffer, and the six best guesses are then timed on
# the placed wires. A tap farther than the reach of one buffer feeds a chain
# of buffers spaced along the way, so that the clock slew limit holds.
proc sram_chain {sram pin tap_net x y count} {
    set block [ord::get_db_block]
    set tap [net_driver $tap_net]
    lassign [$tap getLocation] tap_x tap_y
    set chain {}
    set input_net $tap_net
    for {set index 1} {$index <= $count} {incr index} {
        set name clkbuf_sram_${sram}_$index
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::sram_clock_buffer] $name]
        $buffer setLocation [expr {round($tap_x + ($x - $tap_x) * $index / double($count))}] \
            [expr {round($tap_y + ($y - $tap_y) * $index / double($count))}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input_net
        set net [odb::dbNet_create $block clknet_sram_${sram}_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        lappend chain $buffer $net
        set input_net $net
    }
    $pin connect $input_net
    return $chain
}

proc remove_chain {pin chain} {
    $pin disconnect
    foreach {buffer net} $chain {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

file mkdir [file join $route_dir reports]
set sram_report [open [file join $route_dir reports sram_clock.rpt] w]
puts $sram_report [format "band registers %d, mean clock arrival %.1f ps at SS" [llength $band_arrivals] $band_mean]
foreach {sram_inst pin} $sram_pins {
    lassign [$pin getAvgXY] found x y
    set sram [$sram_inst getName]
    set gate_delay [expr {[$pin getInst] eq $sram_inst ? 0.0 : $sram_gate_delay}]

    set guesses {}
    foreach {tap tap_net} $taps {
        lassign [$tap getLocation] tap_x tap_y
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
        set count [expr {max(1, int(ceil($distance / $sram_tap_reach)))}]
        if {$count > 3} continue
        set guess [expr {[clock_arrival [get_pins [$tap getName]/Y]] + 0.6 * $distance + 25.0 * $count + $gate_delay}]
        lappend guesses [list [expr {abs($guess - $band_mean)}] $tap_net $distance $count]
    }
    if {![llength $guesses]} {
        error "no tap of the clk tree within [expr {3 * $sram_tap_reach}] um of $sram"
    }
    set best ""
    foreach candidate [lrange [lsort -real -index 0 $guesses] 0 5] {
        lassign $candidate error tap_net distance count
        set chain [sram_chain $sram $pin $tap_net $x $y $count]
        estimate_parasitics -placement
        set arrival [clock_arrival [get_pins $sram/$sram_clock_pin]]
        if {$best eq "" || abs($arrival - $band_mean) < abs([lindex $best 0] - $band_mean)} {
            set best [list $arrival $tap_net $distance $count]
        }
        remove_chain $pin $chain
    }
    lassign $best arrival tap_net distance count
    sram_chain $sram $pin $tap_net $x $y $count
    set line [format "%s clock from %s, %.1f um away through %d buffers, arrival %.1f ps, %+.1f ps from the band's mean" \
        $sram [$tap_net getName] $distance $count $arrival [expr {$arrival - $band_mean}]]
    puts $line
    puts $sram_report $line
}
close $sram_report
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
