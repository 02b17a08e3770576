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
set clocks [required FLAT_CLOCKS]
set report_file [required FLAT_REPORT]
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

foreach file [list $top_netlist $tile_netlist $top_spef $tile_spef $sdc_file] {
    if {$file ne "" && ![file readable $file]} {
        error "cannot read $file"
    }
}
if {$clocks ni {propagated ideal}} {
    error "FLAT_CLOCKS must be propagated or ideal, not $clocks"
}

# libraries and netlists
foreach file [cell_libraries $corner] {
    read_liberty $file
}
read_liberty $sram_lib
read_verilog $tile_netlist
read_verilog $top_netlist
link_design age_top

# a tile left as a black box would drop every tile endpoint without an error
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
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# registers of the top's own logic, by name
set top_registers {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[string first / $name] < 0} {
        dict set top_registers $name $cell
    }
}

proc feeder_registers {pattern} {
    set found [dict values [dict filter $::top_registers key $pattern]]
    if {![llength $found]} {
        error "no register matches $pattern"
    }
    return $found
}

set groups [list \
    stall [feeder_registers {u_feeder.stall_q*}] feed_stall \
    weight [feeder_registers {u_feeder.wgt_q*}] {feed_wgt[*]} \
    activation [feeder_registers {u_feeder.act_q*}] {feed_act[*]}]

set report [open $report_file w]
puts $report "corner $corner, clocks $clocks"
puts $report "top netlist $top_netlist"
puts $report "tile netlist $tile_netlist"
puts $report "top parasitics [expr {$top_spef eq "" ? "none" : $top_spef}]"
puts $report "tile parasitics [expr {$tile_spef eq "" ? "none" : $tile_spef}]"
puts $report "constraints $sdc_file"
puts $report ""
puts $report [format "%-10s %-5s %8s %9s %10s  %s" group check starts endpoints "slack ps" "worst endpoint"]

# every path from the group's registers that enters a tile, one per endpoint
set failures 0
set worst_paths {}
foreach {group starts tile_pins} $groups {
    set through [get_pins [lmap tile $tiles { string cat $tile / $tile_pins }]]
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -from $starts -through $through -path_delay $delay \
            -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        set reached {}
        set worst ""
        set worst_endpoint ""
        foreach path $paths {
            set endpoint [get_full_name [get_property $path endpoint]]
            dict incr reached [lindex [split $endpoint /] 0]
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_endpoint $endpoint
            }
        }
        set unreached [lmap tile $tiles { if {[dict exists $reached $tile]} continue; set tile }]
        if {![llength $paths]} {
            set verdict "FAIL no path found"
        } elseif {[llength $unreached]} {
            set verdict "FAIL no path into [join $unreached {, }]"
        } elseif {$worst < 0} {
            set verdict FAIL
        } else {
            set verdict PASS
        }
        if {[string match FAIL* $verdict]} {
            incr failures
        }
        set shown [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
        puts $report [format "%-10s %-5s %8d %9d %10s  %s  %s" \
            $group $check [llength $starts] [llength $paths] $shown $worst_endpoint $verdict]
        if {[llength $paths]} {
            lappend worst_paths $group $check $starts $through $delay
        }
    }
}

# worst path of each group
foreach {group check starts through delay} $worst_paths {
    puts $report "\n$group $check"
    close $report
    report_checks -from $starts -through $through -path_delay $delay -fields {slew cap fanout} -digits 1 \
        >> $report_file
    set report [open $report_file a]
}

if {$failures} {
    puts $report "flat timing at $corner: FAIL ($failures of [expr {[llength $groups] / 3 * 2}] checks)"
} else {
    puts $report "flat timing at $corner: PASS"
}
close $report
puts "flat timing at $corner: [expr {$failures ? "FAIL" : "PASS"}], see $report_file"
exit [expr {$failures ? 1 : 0}]
