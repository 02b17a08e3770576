# Each SRAM gets a buffer of its own beside its clock pin, fed from a net of
# the ungated tree below the trunk that lands its clock pin in its window.
# Its 25 fF pin then loads no leaf net.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc worst_slack {args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# The window is where the clock pin may move while every path at the SRAM
# keeps its slack: write data, address and enable setup at SS and the gate's
# enable setup bound it early, read data setup at SS late. Hold is left to
# the repair after the tree and is only reported here.
proc sram_window {sram gate} {
    set arrival [pin_time [get_pins $sram/$::sram_clock_pin] arrival_max_rise]
    set inputs [get_pins -quiet [list $sram/wd_in* $sram/addr_in* $sram/we_in $sram/ce_in]]
    set early {}
    lappend early [worst_slack -to $inputs -path_delay max -corner ss]
    if {$gate ne ""} {
        lappend early [worst_slack -to [get_pins $gate/ENA] -path_delay max -corner ss]
    }
    set late [worst_slack -from [get_pins $sram/$::sram_clock_pin] -path_delay max -corner ss]
    set early [lsearch -all -inline -not -exact $early ""]
    if {![llength $early] || $late eq ""} {
        error "no setup paths at $sram"
    }
    set input_hold [worst_slack -to $inputs -path_delay min -corner ff]
    set read_hold [worst_slack -from [get_pins $sram/$::sram_clock_pin] -path_delay min -corner ff]
    return [list [expr {$arrival - [tcl::mathfunc::min {*}$early]}] [expr {$arrival + $late}] $input_hold $read_hold]
}

# taps: every buffer output of the ungated tree below the trunk, reached from
# clk through buffers alone. The trunk's own nets stay free of SRAM loads,
# which would move the balance.
set taps {}
foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {![string match BUF* [[$inst getMaster] getName]] || [$output getNet] eq "NULL"
            || [[$output getNet] getSigType] ne "CLOCK" || [string match clkbuf_trunk_* [$inst getName]]} continue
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

# band registers: clk registers of the top below the south tile row
set band_top [expr {round([lindex $tile_rows 0] * $units)}]
set band_arrivals {}
foreach pin [top_register_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[lindex [$inst getLocation] 1] < $band_top} {
        lappend band_arrivals [pin_time $pin arrival_max_rise]
    }
}
set band_mean [mean $band_arrivals]
puts [format "band registers: %d, clock arrival %.1f to %.1f ps, mean %.1f ps" [llength $band_arrivals] \
    [tcl::mathfunc::min {*}$band_arrivals] [tcl::mathfunc::max {*}$band_arrivals] $band_mean]

# A tap farther than the reach of one buffer feeds a chain of buffers spaced
# along the way, so that the clock slew limit holds.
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

# The arrival at the pin is guessed from the tap's own arrival and its
# distance at 0.6 ps/um plus 25 ps a buffer, and the six best guesses are
# then timed on the placed wires. Returns the best and leaves it in place.
proc hang_sram {sram pin target} {
    lassign [$pin getAvgXY] found x y
    set gate_delay [expr {[[$pin getInst] getName] eq $sram ? 0.0 : $::sram_gate_delay}]
    set guesses {}
    foreach {tap tap_net} $::taps {
        lassign [$tap getLocation] tap_x tap_y
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
        set count [expr {max(1, int(ceil($distance / $::sram_tap_reach)))}]
        if {$count > 3} continue
        set guess [expr {[pin_time [get_pins [$tap getName]/Y] arrival_max_rise] + 0.6 * $distance + 25.0 * $count
            + $gate_delay}]
        lappend guesses [list [expr {abs($guess - $target)}] $tap_net $distance $count]
    }
    if {![llength $guesses]} {
        error "no tap of the clk tree within [expr {3 * $::sram_tap_reach}] um of $sram"
    }
    set best ""
    foreach candidate [lrange [lsort -real -index 0 $guesses] 0 5] {
        lassign $candidate error tap_net distance count
        set chain [sram_chain $sram $pin $tap_net $x $y $count]
        estimate_parasitics -placement
        set arrival [pin_time [get_pins $sram/$::sram_clock_pin] arrival_max_rise]
        if {$best eq "" || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
            set best [list $arrival $tap_net $distance $count]
        }
        remove_chain $pin $chain
    }
    lassign $best arrival tap_net distance count
    set chain [sram_chain $sram $pin $tap_net $x $y $count]

    # the chain's buffers then take the size that lands nearest the target
    set best_size ""
    foreach master $::sram_chain_buffers {
        foreach {buffer net} $chain {
            replace_cell [get_cells [$buffer getName]] $master
        }
        estimate_parasitics -placement
        set arrival [pin_time [get_pins $sram/$::sram_clock_pin] arrival_max_rise]
        if {$best_size eq "" || abs($arrival - $target) < abs([lindex $best_size 0] - $target)} {
            set best_size [list $arrival $master]
        }
    }
    foreach {buffer net} $chain {
        replace_cell [get_cells [$buffer getName]] [lindex $best_size 1]
    }
    estimate_parasitics -placement
    return [list [pin_time [get_pins $sram/$::sram_clock_pin] arrival_max_rise] $tap_net $distance $count]
}

# Each SRAM aims a little ahead of the band registers' mean, since its
# write data hold at FF is the tight edge of its window once the clock's
# coupling counts. Where that lies outside its window, or within the margin of
# an edge, it aims at the window's nearest point inside the margin.
file mkdir [file join $route_dir reports]
set sram_report [open [file join $route_dir reports sram_clock.rpt] w]
puts $sram_report [format "band registers %d, mean clock arrival %.1f ps at SS" [llength $band_arrivals] $band_mean]
puts $sram_report [format "%-26s %-28s %6s %4s %8s %8s %8s %8s %9s %9s" sram source um bufs arrival \
    early late "-band" "hold in" "hold rd"]
foreach {sram_inst pin} $sram_pins {
    set sram [$sram_inst getName]
    set gate [expr {[$pin getInst] eq $sram_inst ? "" : [[$pin getInst] getName]}]
    lassign [hang_sram $sram $pin [expr {$band_mean - $sram_clock_lead}]] arrival tap_net distance count
    lassign [sram_window $sram $gate] early late input_hold read_hold
    set low [expr {$early + $sram_window_margin}]
    set high [expr {$late - $sram_window_margin}]
    if {($arrival < $low || $arrival > $high) && $low <= $high} {
        remove_chain $pin [concat {*}[lmap inst [$block getInsts] {
            if {![string match "clkbuf_sram_${sram}_\[0-9\]" [$inst getName]]} continue
            list $inst [[$inst findITerm Y] getNet]
        }]]
        lassign [hang_sram $sram $pin [expr {min(max($band_mean - $sram_clock_lead, $low), $high)}]] arrival tap_net distance count
        lassign [sram_window $sram $gate] early late input_hold read_hold
    }
    set line [format "%-26s %-28s %6.1f %4d %8.1f %8.1f %8.1f %+8.1f %9.1f %9.1f" $sram [$tap_net getName] $distance \
        $count $arrival $early $late [expr {$arrival - $band_mean}] $input_hold $read_hold]
    puts $line
    puts $sram_report $line
    if {$arrival < $early || $arrival > $late} {
        puts $sram_report "$sram: clock arrival outside its window at SS"
    }
}
close $sram_report
