source [file join [file dirname [info script]] .. flow common platform.tcl]

proc required {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "$variable is not set"
    }
    return $::env($variable)
}

proc optional {variable} {
    if {[info exists ::env($variable)]} {
        return $::env($variable)
    }
    return ""
}

set corner [required FLAT_CORNER]
set top_netlist [required FLAT_TOP_NETLIST]
set tile_netlist [required FLAT_TILE_NETLIST]
set top_spef [optional FLAT_TOP_SPEF]
set tile_spef [optional FLAT_TILE_SPEF]
set sdc_file [required FLAT_SDC]
set mode [required SKEW_MODE]
set limit [required SKEW_LIMIT_PS]
set offset_limit [required SKEW_OFFSET_LIMIT_PS]
set insertion_limit [required SKEW_INSERTION_LIMIT_PS]
set tile_pin_limit [required SKEW_TILE_PIN_LIMIT_PS]
set top_def [required SKEW_TOP_DEF]
set tile_def [required SKEW_TILE_DEF]
set report_file [required SKEW_REPORT]
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

if {$mode ni {func shift}} {
    error "SKEW_MODE is $mode, not func or shift"
}
foreach file [list $top_netlist $tile_netlist $top_spef $tile_spef $sdc_file $top_def $tile_def] {
    if {$file ne "" && ![file readable $file]} {
        error "cannot read $file"
    }
}

# libraries and netlists
foreach file [cell_libraries $corner] {
    read_liberty $file
}
read_liberty $sram_lib
read_verilog $tile_netlist
read_verilog $top_netlist
link_design age_top

foreach tile $tiles {
    set cell [get_cells -quiet $tile]
    if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
        error "$tile is not linked to the tile netlist"
    }
}

# cells without a timing model cut every path through them, and only taps,
# fillers and decaps may lack one
set masters {}
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical]} {
        dict set masters [get_property $cell ref_name] 1
    }
}
foreach master [dict keys $masters] {
    if {![llength [get_lib_cells -quiet */$master]] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        error "no timing model for $master"
    }
}

# parasitics of each level
if {$top_spef ne ""} {
    read_spef $top_spef
}
if {$tile_spef ne ""} {
    foreach tile $tiles {
        read_spef -path $tile $tile_spef
    }
}

# a driver left out of the parasitics of its level would be timed as an ideal
# wire, so only outputs with no load may be missing
if {$top_spef ne "" || $tile_spef ne ""} {
    set listing [file rootname $report_file].unannotated
    report_parasitic_annotation -report_unannotated > $listing
    set channel [open $listing]
    set lines [split [read $channel] "\n"]
    close $channel
    set missing {}
    foreach line $lines {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set in_tile [regexp {^u_tile\d+/} $name]
        if {($in_tile && $tile_spef eq "") || (!$in_tile && $top_spef eq "")} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        error "[llength $missing] connected drivers have no parasitics, [lrange $missing 0 4] and others in $listing"
    }
}

# tile clock pins in the top's frame and their distance from the clk pin
proc def_lines {file first last} {
    set channel [open $file]
    set lines {}
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[regexp "^$first " $line]} {
            set inside 1
        } elseif {[regexp "^$last" $line]} {
            break
        } elseif {$inside} {
            lappend lines $line
        }
    }
    close $channel
    if {!$inside} {
        error "no $first section in $file"
    }
    return $lines
}

proc pin_location {file name} {
    set found 0
    foreach line [def_lines $file PINS {END PINS}] {
        if {[regexp {^\s*- (\S+) } $line -> pin]} {
            set found [expr {$pin eq $name}]
        } elseif {$found && [regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)} $line -> x y]} {
            return [list $x $y]
        }
    }
    error "no placed pin $name in $file"
}

lassign [pin_location $top_def clk] clock_x clock_y
lassign [pin_location $tile_def clk] tile_pin_x tile_pin_y
set tile_width ""
set units ""
foreach {file pattern variable} [list $tile_def {^DIEAREA \( 0 0 \) \( (\d+) \d+ \)} tile_width \
        $top_def {^UNITS DISTANCE MICRONS (\d+) ;} units] {
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp $pattern $line -> $variable]} {
            break
        }
    }
    close $channel
    if {[set $variable] eq ""} {
        error "no line like '$pattern' in $file"
    }
}
set tile_pins {}
foreach line [def_lines $top_def COMPONENTS {END COMPONENTS}] {
    if {[regexp {^\s*- (u_tile\d+) \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> tile x y orient]} {
        if {$orient ni {N FN}} {
            error "$tile has orientation $orient"
        }
        set pin_x [expr {$orient eq "N" ? $x + $tile_pin_x : $x + $tile_width - $tile_pin_x}]
        set pin_y [expr {$y + $tile_pin_y}]
        dict set tile_pins $tile [expr {(abs($pin_x - $clock_x) + abs($pin_y - $clock_y)) / double($units)}]
    }
}
foreach tile $tiles {
    if {![dict exists $tile_pins $tile]} {
        error "$tile is not placed in $top_def"
    }
}

# each pin takes the midpoint of its early and late arrival, because the derates
# alone would otherwise count as skew on the trunk that every register shares
proc arrivals {pin {missing error}} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        if {$missing eq "error"} {
            error "no clock arrival at [get_full_name $pin] (early $early, late $late)"
        }
        return {}
    }
    list [expr {($early + $late) / 2.0}] $late
}

proc spread {entries} {
    set sorted [lsort -real -index 0 $entries]
    set first [lindex $sorted 0]
    set last [lindex $sorted end]
    list [llength $entries] [lindex $first 0] [lindex $last 0] [expr {[lindex $last 0] - [lindex $first 0]}] \
        [lindex $first 1] [lindex $last 1]
}

proc mean {entries} {
    set sum 0.0
    foreach entry $entries {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    expr {$sum / [llength $entries]}
}

set lines {}
lappend lines "corner $corner, $mode mode, clocks propagated"
lappend lines "top netlist $top_netlist"
lappend lines "tile netlist $tile_netlist"
lappend lines "top parasitics [expr {$top_spef eq "" ? "none" : $top_spef}]"
lappend lines "tile parasitics [expr {$tile_spef eq "" ? "none" : $tile_spef}]"
lappend lines "constraints $sdc_file"
lappend lines "spreads and means take the midpoint of early and late arrival, insertion delays the late arrival"
set failed {}
set judged_ss [expr {$corner eq "ss"}]

# A second SDC read into the same session left registers behind the clock
# gates without any arrival, so each mode takes a session of its own.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
    set channel [open $sdc_file]
    set text [read $channel]
    close $channel
    if {![regexp -line {^\s*set_case_analysis 1 \[get_ports scan_en\]} $text]} {
        error "$sdc_file does not hold scan_en at 1"
    }
    # With scan_en held at 1 the timer propagates no clock through the ICG
    # cells, although their test enable opens them. The case is lifted for the
    # arrivals, which an open gate passes with the same delay either way.
    unset_case_analysis [get_ports scan_en]
}

# entry: midpoint, pin, level, late arrival
set registers {}
set memories {}
set unclocked {}
foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    set level [expr {[string first / $cell_name] < 0 ? "age_top" : [lindex [split $cell_name /] 0]}]
    set memory [get_property $cell is_memory]
    set values [arrivals $pin [expr {$memory && $mode eq "shift" ? "list" : "error"}]]
    if {![llength $values]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    lassign $values middle late
    set entry [list $middle [get_full_name $pin] $level $late]
    if {$memory} {
        lappend memories $entry
    } else {
        lappend registers $entry
    }
}
if {![llength $registers]} {
    error "no register is clocked by clk in $mode"
}
# the SRAM clock pins now count towards the skew
if {![llength $memories]} {
    error "no SRAM clock pin is clocked by clk in $mode"
}

if {[llength $unclocked]} {
    lappend lines ""
    lappend lines "SRAM clock pins without a clock arrival in shift, left out: [join $unclocked {, }]"
}
lappend lines [format "%-10s %6s %10s %10s %10s %10s  %s" pins count "mean ps" "min ps" "max ps" "skew ps" "earliest, latest"]
set tile_registers {}
foreach level [concat age_top $tiles] {
    set members [lsearch -all -inline -index 2 -exact $registers $level]
    if {![llength $members]} {
        error "no register of $level is clocked by clk in $mode"
    }
    if {$level ne "age_top"} {
        lappend tile_registers {*}$members
    }
    lassign [spread $members] count low high skew first last
    lappend lines [format "%-10s %6d %10.1f %10.1f %10.1f %10.1f  %s, %s" $level $count [mean $members] $low $high $skew $first $last]
}
lassign [spread $registers] count low high register_skew first last
lappend lines [format "%-10s %6d %10.1f %10.1f %10.1f %10.1f  %s, %s" registers $count [mean $registers] $low $high $register_skew $first $last]
lassign [spread $memories] count low high skew first last
lappend lines [format "%-10s %6d %10.1f %10.1f %10.1f %10.1f  %s, %s" sram $count [mean $memories] $low $high $skew $first $last]
set domain [concat $registers $memories]
lassign [spread $domain] count low high skew first last
lappend lines [format "%-10s %6d %10.1f %10.1f %10.1f %10.1f  %s, %s" "with sram" $count [mean $domain] $low $high $skew $first $last]

# top against tiles
set top_registers [lsearch -all -inline -index 2 -exact $registers age_top]
set top_mean [mean $top_registers]
set tile_mean [mean $tile_registers]
set offset [expr {$top_mean - $tile_mean}]
lappend lines ""
set verdict [expr {abs($offset) > $offset_limit ? "FAIL" : "PASS"}]
lappend lines [format "offset: the top's registers at a mean of %.1f ps, the tiles' at %.1f ps, %+.1f ps, limit %s ps %s" \
    $top_mean $tile_mean $offset $offset_limit $verdict]
if {$verdict eq "FAIL"} {
    lappend failed [format "offset %+.1f ps over %s ps" $offset $offset_limit]
}

set verdict [expr {$skew > $limit ? "FAIL" : "PASS"}]
lappend lines [format "skew: %.1f ps over %d registers and SRAM clock pins (%.1f ps over the registers alone), limit %s ps %s" \
    $skew $count $register_skew $limit $verdict]
if {$verdict eq "FAIL"} {
    lappend failed [format "skew with SRAM pins %.1f ps over %s ps" $skew $limit]
}

# latency, judged at SS
set worst [lindex [lsort -real -decreasing -index 3 $registers] 0]
set verdict [expr {!$judged_ss ? "shown" : ([lindex $worst 3] > $insertion_limit ? "FAIL" : "PASS")}]
lappend lines [format "insertion delay: %.1f ps late at %s (midpoint %.1f ps), limit %s ps at SS %s" \
    [lindex $worst 3] [lindex $worst 1] [lindex $worst 0] $insertion_limit $verdict]
if {$verdict eq "FAIL"} {
    lappend failed [format "insertion delay %.1f ps over %s ps" [lindex $worst 3] $insertion_limit]
}

# A tile clock pin has no timing node of its own in the flat netlist, so
# its arrival is read at the tile's first clock cells.
set pin_rows {}
foreach tile $tiles {
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets $tile/clk] -filter "direction==input"] {
        if {[string match $tile/* [get_full_name $pin]] && ![get_property $pin is_hierarchical]} {
            lappend loads [concat [arrivals $pin] [get_full_name $pin]]
        }
    }
    if {![llength $loads]} {
        error "no clock cell behind $tile/clk"
    }
    set first [lindex [lsort -real -index 1 $loads] 0]
    lappend pin_rows [list $tile [dict get $tile_pins $tile] [lindex $first 1] [lindex $first 0] [lindex $first 2]]
}
lappend lines [format "%-10s %12s %10s %10s  %s" tile "from clk um" "late ps" "mid ps" "first clock cell"]
foreach row [lsort -real -decreasing -index 1 $pin_rows] {
    lassign $row tile distance late middle pin
    lappend lines [format "%-10s %12.1f %10.1f %10.1f  %s" $tile $distance $late $middle $pin]
}
set farthest [lindex [lsort -real -decreasing -index 1 $pin_rows] 0]
lassign $farthest tile distance late
set verdict [expr {!$judged_ss ? "shown" : ($late > $tile_pin_limit ? "FAIL" : "PASS")}]
lappend lines [format "farthest tile clock pin: %s/clk, %.1f um from the clk pin, %.1f ps late, limit %s ps at SS %s" \
    $tile $distance $late $tile_pin_limit $verdict]
if {$verdict eq "FAIL"} {
    lappend failed [format "tile clock pin %s/clk %.1f ps over %s ps" $tile $late $tile_pin_limit]
}

lappend lines ""
if {[llength $failed]} {
    lappend lines "clock skew at $corner $mode: FAIL, [join $failed {, }]"
} else {
    lappend lines "clock skew at $corner $mode: PASS, offset, skew with SRAM pins[expr {$judged_ss ? ", insertion delay and tile clock pin" : ""}] within their limits"
}
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [lindex $lines end]
exit [expr {[llength $failed] ? 1 : 0}]
