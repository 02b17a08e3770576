# The tile's own tree is read from its timing view: the clock tree path of its
# clock pin, at the slew that reaches the pin. max_clock_tree_path is the late
# arrival at its latest register, min_clock_tree_path the early arrival at its
# earliest one.
proc tile_tree_delay {library kind slew} {
    set channel [open $library]
    set text [read $channel]
    close $channel
    set pin_start [regexp -indices -inline {pin\s*\(\s*"?clk"?\s*\)} $text]
    if {![llength $pin_start]} {
        error "no clk pin in $library"
    }
    set body [string range $text [lindex $pin_start 0 1] end]
    set arc [string map [list KIND $kind] {timing_type\s*:\s*KIND\s*;\s*cell_rise\s*\((\w+)\)\s*\{\s*values\s*\("([^"]*)"}]
    if {![regexp $arc $body -> template values]} {
        error "no $kind arc on the clk pin of $library"
    }
    set table [string map [list TEMPLATE $template] {lu_table_template\s*\(\s*TEMPLATE\s*\)\s*\{[^\}]*index_1\s*\("([^"]*)"}]
    if {![regexp $table $text -> index]} {
        error "no template $template in $library"
    }
    set slews [split [string map {" " ""} $index] ,]
    set delays [split [string map {" " ""} $values] ,]
    if {[llength $slews] != [llength $delays] || [llength $slews] < 2} {
        error "the $kind table of $library does not match its template"
    }
    for {set index 0} {$index < [llength $slews] - 2} {incr index} {
        if {$slew < [lindex $slews [expr {$index + 1}]]} break
    }
    set low [lindex $slews $index]
    set high [lindex $slews [expr {$index + 1}]]
    set share [expr {($slew - $low) / double($high - $low)}]
    return [expr {[lindex $delays $index] + $share * ([lindex $delays [expr {$index + 1}]] - [lindex $delays $index])}]
}

# A pin's time is its late (max) or early (min) arrival or slew, or the mean
# of the two (mid), which is what the skew is measured on.
proc pin_time {pin property} {
    if {[regexp {^(arrival|slew)_mid_(rise|fall)$} $property -> kind edge]} {
        return [expr {([pin_time $pin ${kind}_max_$edge] + [pin_time $pin ${kind}_min_$edge]) / 2.0}]
    }
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no clock $property at [get_full_name $pin]"
    }
    return $value
}

proc mean {values} {
    if {![llength $values]} {
        error "mean of no values"
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc tile_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::hardened_block} {
            lappend pins [$inst getName]/clk
        }
    }
    if {[llength $pins] != 8} {
        error "found [llength $pins] tile clock pins, not 8"
    }
    return [lsort $pins]
}

# clk register clock pins of the top's own cells, tiles and SRAMs left out
proc top_register_pins {} {
    set pins {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {![[$inst getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        error "no clk registers at the top"
    }
    return $pins
}

# the tap that feeds a register, found by walking up its clock path
proc clock_tap {net cache_name} {
    upvar #0 $cache_name cache
    set walked {}
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists cache($name)]} {
            set tap $cache($name)
            break
        }
        lappend walked $name
        if {[string match clknet_tap_* $name] || [llength [$net getBTerms]]} {
            set tap $name
            break
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            set tap "undriven"
            break
        }
        set input NULL
        foreach pin_name {A CLK} {
            set iterm [$driver findITerm $pin_name]
            if {$iterm ne "NULL"} {
                set input [$iterm getNet]
                break
            }
        }
        set net $input
    }
    if {![info exists tap]} {
        set tap "undriven"
    }
    foreach name $walked {
        set cache($name) $tap
    }
    return $tap
}

# The mean arrival at the tiles' registers is each tile pin's arrival plus
# the middle of its tree's range, the mean of the earliest and the latest
# register. The edge is max, min or mid.
proc tile_register_arrivals {library edge} {
    set arrivals {}
    foreach name [tile_clock_pins] {
        set pin [get_pins $name]
        set slew [pin_time $pin slew_${edge}_rise]
        set tree [expr {([tile_tree_delay $library min_clock_tree_path $slew]
            + [tile_tree_delay $library max_clock_tree_path $slew]) / 2.0}]
        lappend arrivals [expr {[pin_time $pin arrival_${edge}_rise] + $tree}]
    }
    return $arrivals
}

proc trunk_stages {} {
    set stages {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clkbuf_trunk_* [$inst getName]] || [string match clkbuf_tap_* [$inst getName]]} {
            set output [get_pins [$inst getName]/Y]
            lappend stages [list [pin_time $output arrival_max_rise] [$inst getName]]
        }
    }
    return [lsort -real -index 0 $stages]
}

# Writes the trunk, the tile pins, the taps and the balance of the top's
# registers against the tiles' for each view, a label, an edge (max, min or
# mid) and the tile's library for that corner.
proc write_clock_tree_report {file views} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set report [open $file w]

    puts $report "trunk stages, late"
    puts $report [format "%-24s %-22s %8s %8s %8s %8s %8s" buffer cell x y input output stage]
    set count 0
    foreach stage [trunk_stages] {
        lassign $stage output name
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        set input [pin_time [get_pins $name/A] arrival_max_rise]
        puts $report [format "%-24s %-22s %8.2f %8.2f %8.1f %8.1f %8.1f" $name [[$inst getMaster] getName] \
            [expr {$x / double($units)}] [expr {$y / double($units)}] $input $output [expr {$output - $input}]]
        incr count
    }
    puts $report "trunk buffers $count"

    puts $report "\ntile clock pins"
    puts $report [format "%-14s %10s %10s %10s" pin "late" "early" "slew"]
    set pin_late {}
    foreach name [tile_clock_pins] {
        set pin [get_pins $name]
        lappend pin_late [pin_time $pin arrival_max_rise]
        puts $report [format "%-14s %10.1f %10.1f %10.1f" $name [pin_time $pin arrival_max_rise] \
            [pin_time $pin arrival_min_rise] [pin_time $pin slew_max_rise]]
    }
    puts $report [format "farthest tile pin %.1f ps, spread %.1f ps (late)" [tcl::mathfunc::max {*}$pin_late] \
        [expr {[tcl::mathfunc::max {*}$pin_late] - [tcl::mathfunc::min {*}$pin_late]}]]

    array unset ::tap_cache
    set taps [dict create]
    set top_pins [top_register_pins]
    foreach pin $top_pins {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set net [[$inst findITerm [lindex [split [get_full_name $pin] /] end]] getNet]
        dict lappend taps [clock_tap $net ::tap_cache] [pin_time $pin arrival_max_rise]
    }
    puts $report "\ntaps, late arrival at their registers"
    puts $report [format "%-22s %9s %9s %9s %9s %9s" tap registers tap mean min max]
    foreach tap [lsort [dict keys $taps]] {
        set arrivals [dict get $taps $tap]
        set tap_arrival [expr {[string match clknet_tap_* $tap] ? [pin_time [get_pins [string map {clknet_ clkbuf_} $tap]/Y] \
            arrival_max_rise] : 0.0}]
        puts $report [format "%-22s %9d %9.1f %9.1f %9.1f %9.1f" $tap [llength $arrivals] $tap_arrival [mean $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }

    puts $report "\nbalance, tiles' registers at their pin plus the middle of their tree's range"
    puts $report [format "%-12s %12s %12s %12s %12s %10s" view "top mean" "top min" "top max" "tiles mean" "top-tiles"]
    set differences {}
    foreach {label edge library} $views {
        set top [lmap pin $top_pins { pin_time $pin arrival_${edge}_rise }]
        set tiles [tile_register_arrivals $library $edge]
        set difference [expr {[mean $top] - [mean $tiles]}]
        lappend differences $label $difference
        puts $report [format "%-12s %12.1f %12.1f %12.1f %12.1f %+10.1f" $label [mean $top] \
            [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] [mean $tiles] $difference]
    }
    set off_taps 0
    dict for {tap arrivals} $taps {
        if {![string match clknet_tap_* $tap]} {
            incr off_taps [llength $arrivals]
        }
    }
    puts $report "top registers [llength $top_pins], under no tap $off_taps"
    close $report
    return [list $count [tcl::mathfunc::max {*}$pin_late] $differences $off_taps]
}
