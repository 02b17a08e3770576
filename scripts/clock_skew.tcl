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
set limit [required SKEW_LIMIT_PS]
set report_file [required SKEW_REPORT]
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

foreach file [list $top_netlist $tile_netlist $top_spef $tile_spef $sdc_file] {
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

read_sdc $sdc_file
set_propagated_clock [all_clocks]

# each pin takes the midpoint of its early and late arrival, because the derates
# alone would otherwise count as skew on the trunk that every register shares
set registers {}
set memories {}
foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
    }
    set cell_name [get_full_name $cell]
    set level [expr {[string first / $cell_name] < 0 ? "age_top" : [lindex [split $cell_name /] 0]}]
    set entry [list [expr {($early + $late) / 2.0}] [get_full_name $pin] $level]
    if {[get_property $cell is_memory]} {
        lappend memories $entry
    } else {
        lappend registers $entry
    }
}
if {![llength $registers]} {
    error "no register is clocked by clk"
}

proc spread {entries} {
    set sorted [lsort -real -index 0 $entries]
    set first [lindex $sorted 0]
    set last [lindex $sorted end]
    list [llength $entries] [lindex $first 0] [lindex $last 0] [expr {[lindex $last 0] - [lindex $first 0]}] \
        [lindex $first 1] [lindex $last 1]
}

set report [open $report_file w]
puts $report "corner $corner, clocks propagated"
puts $report "top netlist $top_netlist"
puts $report "tile netlist $tile_netlist"
puts $report "top parasitics [expr {$top_spef eq "" ? "none" : $top_spef}]"
puts $report "tile parasitics [expr {$tile_spef eq "" ? "none" : $tile_spef}]"
puts $report "constraints $sdc_file"
puts $report ""
puts $report [format "%-10s %6s %10s %10s %10s  %s" pins count "min ps" "max ps" "skew ps" "earliest, latest"]

# registers by level
foreach level [concat age_top $tiles] {
    set members [lsearch -all -inline -index 2 -exact $registers $level]
    if {![llength $members]} {
        error "no register of $level is clocked by clk"
    }
    lassign [spread $members] count low high skew first last
    puts $report [format "%-10s %6d %10.1f %10.1f %10.1f  %s, %s" $level $count $low $high $skew $first $last]
}

lassign [spread $registers] count low high skew first last
puts $report [format "%-10s %6d %10.1f %10.1f %10.1f  %s, %s" registers $count $low $high $skew $first $last]

# the SRAM clock pins are shown but not judged, because the tree takes them on
# only after the registers have been balanced
if {![llength $memories]} {
    error "no SRAM clock pin is clocked by clk"
}
lassign [spread $memories] count memory_low memory_high memory_skew first last
puts $report [format "%-10s %6d %10.1f %10.1f %10.1f  %s, %s" sram $count $memory_low $memory_high \
    $memory_skew $first $last]
set window_low [expr {min($low, $memory_low)}]
set window_high [expr {max($high, $memory_high)}]
puts $report [format "%-10s %6s %10.1f %10.1f %10.1f" "with sram" "" $window_low $window_high \
    [expr {$window_high - $window_low}]]

puts $report ""
if {$skew > $limit} {
    puts $report [format "clock skew at %s: FAIL, %.1f ps over the %s ps limit" $corner $skew $limit]
} else {
    puts $report [format "clock skew at %s: PASS, %.1f ps within %s ps" $corner $skew $limit]
}
close $report
puts [format "clock skew at %s: %s (%.1f ps), see %s" $corner [expr {$skew > $limit ? "FAIL" : "PASS"}] $skew $report_file]
exit [expr {$skew > $limit ? 1 : 0}]
