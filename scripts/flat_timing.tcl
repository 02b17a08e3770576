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

proc registers_matching {pattern} {
    set found [dict values [dict filter $::top_registers key $pattern]]
    if {![llength $found]} {
        error "no register matches $pattern"
    }
    return $found
}

# groups: name, direction, start registers in the top, tile pins
# the drain data starts at each tile's own registers
set groups [list \
    stall in [registers_matching {u_feeder.stall_q*}] feed_stall \
    first in [registers_matching {u_feeder.first_q*}] feed_first \
    last in [registers_matching {u_feeder.last_q*}] feed_last \
    weight in [registers_matching {u_feeder.wgt_q*}] {feed_wgt[*]} \
    activation in [registers_matching {u_feeder.act_q*}] {feed_act[*]} \
    reset in [registers_matching {u_rst_sync.stage3_q*}] rst_n \
    read in [registers_matching {u_drain.read_q*}] drain_read \
    address in [registers_matching {u_drain.addr_q*}] {drain_addr[*]} \
    drain out {} {drain_data[*]}]

# every data pin of the tile in a group
# clk is the clock, and scan_en, scan_in and scan_out carry only the shift mode's
# data, so they are left out. func.sdc holds scan_en at 0, and the scan shift
# simulation checks the chains.
set grouped {}
foreach {group direction starts tile_pins} $groups {
    set pins [get_pins -quiet u_tile0/$tile_pins]
    if {![llength $pins]} {
        error "no age_tile pin matches $tile_pins"
    }
    foreach pin $pins {
        dict set grouped [get_full_name $pin] $group
    }
}
set ungrouped {}
foreach pin [get_pins u_tile0/*] {
    set name [string range [get_full_name $pin] [string length u_tile0/] end]
    if {[regexp {^(clk|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$} $name]} {
        continue
    }
    if {![dict exists $grouped u_tile0/$name]} {
        lappend ungrouped $name
    }
}
if {[llength $ungrouped]} {
    error "age_tile pins in no flat timing group: [join $ungrouped {, }]"
}

set report [open $report_file w]
puts $report "corner $corner, clocks $clocks"
puts $report "top netlist $top_netlist"
puts $report "tile netlist $tile_netlist"
puts $report "top parasitics [expr {$top_spef eq "" ? "none" : $top_spef}]"
puts $report "tile parasitics [expr {$tile_spef eq "" ? "none" : $tile_spef}]"
puts $report "constraints $sdc_file"
puts $report "endpoints are counted once for each tile they are reached from"
puts $report ""
puts $report [format "%-10s %-5s %6s %9s %10s  %-6s %s" group check starts endpoints "slack ps" at "worst endpoint"]

# facts of each path
# They are read at once, because the next search frees the paths. A path
# crosses the tile pin whose inner net holds its first leaf pin inside a tile on
# the way in, or its last one on the way out.
proc path_facts {paths direction} {
    set facts {}
    foreach path $paths {
        set endpoint [get_property $path endpoint]
        set start [get_full_name [get_property $path startpoint]]
        set names [lmap point [get_property $path points] { get_full_name [get_property $point pin] }]
        set inside [lsearch -all -inline -regexp $names {^u_tile\d+/}]
        set leaf [lindex $inside [expr {$direction eq "in" ? 0 : "end"}]]
        lappend facts [dict create tile [lindex [split $leaf /] 0] leaf $leaf \
            start [string range $start 0 [string last / $start]-1] endpoint [get_full_name $endpoint] \
            role [$path check_role] at [get_property $endpoint lib_pin_name] slack [get_property $path slack]]
    }
    return $facts
}

proc listed {names} {
    set shown [join [lrange $names 0 3] {, }]
    if {[llength $names] > 4} {
        append shown " and [expr {[llength $names] - 4}] more"
    }
    return $shown
}

# every path that crosses the group's tile pins, one per endpoint and tile
# Inputs are searched from the group's registers in one pass. Outputs are
# searched tile by tile, because the drain data of all tiles ends at the same
# select registers. A tile pin that no path was seen to cross gets a search of
# its own and must have a path.
set failures 0
set checks 0
set worst_paths {}
foreach {group direction starts tile_pins} $groups {
    set group_pins {}
    set inner {}
    foreach tile $tiles {
        foreach pin [get_pins $tile/$tile_pins] {
            set name [get_full_name $pin]
            dict set group_pins $name $pin
            foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $name]] {
                dict lappend inner [get_full_name $leaf] $name
            }
        }
    }
    if {$direction eq "in"} {
        set from [list -from $starts]
        set searches [list [list -through [dict values $group_pins]]]
    } else {
        set from {}
        set searches [lmap tile $tiles { list -through [get_pins $tile/$tile_pins] }]
    }

    foreach {check delay} {setup max hold min} {
        incr checks
        set facts {}
        foreach search $searches {
            lappend facts {*}[path_facts [find_timing_paths {*}$from {*}$search -path_delay $delay \
                -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] $direction]
        }
        set crossed {}
        foreach fact $facts {
            set leaf [dict get $fact leaf]
            if {[dict exists $inner $leaf] && [llength [dict get $inner $leaf]] == 1} {
                dict set crossed [lindex [dict get $inner $leaf] 0] 1
            }
        }
        set uncrossed {}
        dict for {name pin} $group_pins {
            if {[dict exists $crossed $name]} {
                continue
            }
            set single [path_facts [find_timing_paths {*}$from -through $pin -path_delay $delay \
                -group_path_count 1 -endpoint_path_count 1] $direction]
            if {[llength $single]} {
                lappend facts {*}$single
            } else {
                lappend uncrossed $name
            }
        }

        set reached {}
        set seen_starts {}
        set roles {}
        set endpoint_pins {}
        set worst ""
        set worst_endpoint ""
        foreach fact $facts {
            dict with fact {
                dict set reached $tile $endpoint 1
                dict set seen_starts $start 1
                dict set roles $role 1
                dict set endpoint_pins $at 1
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set worst_endpoint $endpoint
                }
            }
        }
        set paths [llength $facts]
        set endpoints 0
        foreach tile [dict keys $reached] {
            incr endpoints [dict size [dict get $reached $tile]]
        }
        set unreached [lmap tile $tiles { if {[dict exists $reached $tile]} continue; set tile }]

        set unused [lmap start $starts {
            if {[dict exists $seen_starts [get_full_name $start]]} continue
            get_full_name $start
        }]
        if {!$paths} {
            set verdict "FAIL no path found"
        } elseif {[llength $unreached]} {
            set verdict "FAIL no path through [listed $unreached]"
        } elseif {[llength $uncrossed]} {
            set verdict "FAIL no path through [listed $uncrossed]"
        } elseif {[llength $unused]} {
            set verdict "FAIL no path from [listed $unused]"
        } elseif {$worst < 0} {
            set verdict FAIL
        } else {
            set verdict PASS
        }
        if {[string match FAIL* $verdict]} {
            incr failures
            puts "flat timing at $corner: $group $check $verdict"
        }
        set role [expr {[dict size $roles] ? [join [lsort [dict keys $roles]] /] : $check}]
        set shown [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
        puts $report [format "%-10s %-5s %6d %9d %10s  %-6s %s  %s" $group $role [dict size $seen_starts] \
            $endpoints $shown [join [lsort [dict keys $endpoint_pins]] ,] $worst_endpoint $verdict]
        if {$paths} {
            lappend worst_paths $group $check $from [dict values $group_pins] $delay
        }
    }
}

# worst path of each group
foreach {group check from through delay} $worst_paths {
    puts $report "\n$group $check"
    close $report
    report_checks {*}$from -through $through -path_delay $delay -fields {slew cap fanout} -digits 1 \
        >> $report_file
    set report [open $report_file a]
}

if {$failures} {
    puts $report "flat timing at $corner: FAIL ($failures of $checks checks)"
} else {
    puts $report "flat timing at $corner: PASS"
}
close $report
puts "flat timing at $corner: [expr {$failures ? "FAIL" : "PASS"}], see $report_file"
exit [expr {$failures ? 1 : 0}]
