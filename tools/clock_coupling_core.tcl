# clock nets, traced from each clock's source through buffers, inverters and
# clock gates to the register, memory and tile clock pins
set clock_of_net {}
set inverted {}
set sinks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set queue {}
    foreach source [get_property $clock sources] {
        lappend queue [list [get_nets -of_objects $source] 0]
    }
    while {[llength $queue]} {
        lassign [lindex $queue 0] net parity
        set queue [lrange $queue 1 end]
        set net_name [get_full_name $net]
        if {[dict exists $clock_of_net $net_name]} {
            if {[dict get $clock_of_net $net_name] ne $name} {
                error "clock coupling: $net_name carries both [dict get $clock_of_net $net_name] and $name"
            }
            continue
        }
        dict set clock_of_net $net_name $name
        dict set inverted $net_name $parity
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set cell [get_cells -of_objects $pin]
            set outputs [get_pins -quiet -of_objects $cell -filter "direction==output"]
            if {[get_property $pin is_register_clock] || [llength [get_lib_cells -quiet */[get_property $cell ref_name]]] == 0
                || [string match {fakeram*} [get_property $cell ref_name]] || [string match {age_tile*} [get_property $cell ref_name]]} {
                dict set sinks [get_full_name $pin] $name
                continue
            }
            set library_cell [lindex [get_lib_cells */[get_property $cell ref_name]] 0]
            set next_parity [expr {[get_property $library_cell is_inverter] ? !$parity : $parity}]
            foreach output $outputs {
                set next [get_nets -quiet -of_objects $output]
                if {$next ne ""} {
                    lappend queue [list $next $next_parity]
                }
            }
        }
    }
}
if {![dict size $clock_of_net] || ![dict size $sinks]} {
    error "clock coupling: no clock network was traced"
}

# nets by name, for the neighbours that the coupling listing names
set net_by_name {}
foreach net [get_nets *] {
    dict set net_by_name [get_full_name $net] $net
}

proc driver_pins {net} {
    set pins [get_pins -quiet -of_objects $net -filter "direction==output"]
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
            lappend pins $port
        }
    }
    return $pins
}

proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e9}]
}

# switching windows of a pin, from its arrivals and slews, as {from to} pairs;
# empty for a pin that never switches
proc pin_windows {pin} {
    set windows {}
    foreach edge {rise fall} {
        set early [get_property $pin arrival_min_$edge]
        set late [get_property $pin arrival_max_$edge]
        set slew [get_property $pin slew_max_$edge]
        if {[finite $early] && [finite $late]} {
            lappend windows [list [expr {$early - $slew / 2.0}] [expr {$late + $slew / 2.0}]]
        }
    }
    return $windows
}

proc windows_meet {first second period} {
    foreach a $first {
        foreach b $second {
            lassign $a a_from a_to
            lassign $b b_from b_to
            if {$a_to - $a_from >= $period || $b_to - $b_from >= $period} {
                return 1
            }
            # shift b by whole periods until it lies at or after a's start
            set shift [expr {floor(($a_from - $b_from) / $period)}]
            foreach k [list $shift [expr {$shift + 1}]] {
                set from [expr {$b_from + $k * $period}]
                set to [expr {$b_to + $k * $period}]
                if {$from <= $a_to && $to >= $a_from} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc clock_domains_of {pin} {
    return [lsort -unique [lmap clock [get_property $pin clock_domains] { get_name $clock }]]
}

# the active edge at each clock net: the rising edge of the source, which
# falls at nets behind an odd number of inverters
set periods {}
foreach clock [all_clocks] {
    dict set periods [get_name $clock] [get_property $clock period]
}
set rows {}
set quiet_count 0
set async_count 0
foreach net_name [lsort [dict keys $clock_of_net]] {
    set clock [dict get $clock_of_net $net_name]
    set period [dict get $periods $clock]
    set net [dict get $net_by_name $net_name]
    set driver [lindex [driver_pins $net] 0]
    if {$driver eq ""} {
        error "clock coupling: clock net $net_name has no driver"
    }
    set edge [expr {[dict get $inverted $net_name] ? "fall" : "rise"}]
    set late [get_property $driver arrival_max_$edge]
    set early [get_property $driver arrival_min_$edge]
    set slew [get_property $driver slew_max_$edge]
    set edge_window {}
    if {[finite $late] && [finite $early]} {
        set edge_window [list [list [expr {$early - $slew / 2.0}] [expr {$late + $slew / 2.0}]]]
    }
    if {![llength $edge_window]} {
        error "clock coupling: no active edge at $net_name"
    }

    with_output_to_variable text { report_net_couplings $net }
    if {![regexp {Net \S+: ([0-9.]+) fF, coupled ([0-9.]+)} $text -> total coupled]} {
        error "clock coupling: no couplings of $net_name can be read: [string range $text 0 200]"
    }
    set meeting 0.0
    set listed 0.0
    set by_kind {async 0.0 clock 0.0 data 0.0}
    foreach line [lrange [split $text \n] 1 end] {
        if {![regexp {^\s+(\S+) ([0-9.]+)$} $line -> neighbour cap]} {
            continue
        }
        set listed [expr {$listed + $cap}]
        if {![dict exists $net_by_name $neighbour]} {
            error "clock coupling: neighbour $neighbour of $net_name is not a net"
        }
        set neighbour_net [dict get $net_by_name $neighbour]
        set meets 0
        set kind data
        set switching 0
        foreach pin [driver_pins $neighbour_net] {
            set domains [clock_domains_of $pin]
            set windows [pin_windows $pin]
            if {[dict exists $clock_of_net $neighbour]} {
                set domains [list [dict get $clock_of_net $neighbour]]
            }
            if {![llength $windows] && ![dict exists $clock_of_net $neighbour]} {
                continue
            }
            set switching 1
            if {[llength [lsearch -all -inline -not -exact $domains $clock]]} {
                set meets 1
                set kind async
                incr ::async_count
            } elseif {[windows_meet $edge_window $windows $period]} {
                set meets 1
                if {[dict exists $clock_of_net $neighbour]} {
                    set kind clock
                }
            }
        }
        if {!$switching} {
            incr quiet_count
        }
        if {$meets} {
            set meeting [expr {$meeting + $cap}]
            dict set by_kind $kind [expr {[dict get $by_kind $kind] + $cap}]
        }
    }
    # the rest of the coupled share goes to unnamed metal, which never switches
    lappend rows [list $net_name $clock $total $coupled $meeting $listed {*}[dict values $by_kind]]
}

# crossing and register ring nets in shift mode
# In shift mode both clocks have one waveform, and the estimate then compares
# the windows of the other clock's neighbours as if the clocks were in step,
# so it counts them once. On the nets of the register ring and on the nets
# into a synchronizer they are counted as always switching: once more late and
# not at all early, on top of the estimate.
set data_victims {}
if {$mode eq "shift" && [dict size $periods] > 1} {
    foreach net [get_nets *] {
        set name [get_full_name $net]
        if {[dict exists $clock_of_net $name]} {
            continue
        }
        set drivers [driver_pins $net]
        if {[llength $drivers] != 1} {
            continue
        }
        set domains [clock_domains_of [lindex $drivers 0]]
        set crossing 0
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            if {[string match {*_sync.stage1_q*} [get_full_name [get_cells -of_objects $pin]]]} {
                set crossing 1
            }
        }
        if {"cfg_clk" ni $domains && !$crossing} {
            continue
        }
        with_output_to_variable text { report_net_couplings $net }
        if {![regexp {Net \S+: ([0-9.]+) fF, coupled ([0-9.]+)} $text -> total coupled]} {
            continue
        }
        set other 0.0
        set listed 0.0
        foreach line [lrange [split $text \n] 1 end] {
            if {![regexp {^\s+(\S+) ([0-9.]+)$} $line -> neighbour cap]} {
                continue
            }
            set listed [expr {$listed + $cap}]
            set neighbour_domains {}
            if {[dict exists $clock_of_net $neighbour]} {
                set neighbour_domains [list [dict get $clock_of_net $neighbour]]
            } else {
                foreach pin [driver_pins [dict get $net_by_name $neighbour]] {
                    if {[llength [pin_windows $pin]]} {
                        lappend neighbour_domains {*}[clock_domains_of $pin]
                    }
                }
            }
            if {[llength [lsearch -all -inline -not -regexp $neighbour_domains "^([join $domains |])\$"]]} {
                set other [expr {$other + $cap}]
            }
        }
        if {$other > 0} {
            lappend rows [list $name [join $domains /] $total $coupled $other $listed $other 0.0 0.0]
            dict set data_victims $name [lindex $drivers 0]
        }
    }
}

# the clock nets' extraction, scaled: late with meeting neighbours twice, early
# with them left out, and the bound with every neighbour so
set victim_nets [lmap row $rows { dict get $net_by_name [lindex $row 0] }]
set base_spef [file join $out_dir clock_nets.spef]
write_spef -nets $victim_nets $base_spef

proc scaled_spef {base file scales {drop ""}} {
    set in [open $base]
    set out [open $file w]
    set names {}
    set net ""
    set in_caps 0
    set skipping 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*(\d+) (\S+)$} $line -> id name]} {
            dict set names *$id [regsub -all {\\(.)} $name {\1}]
        }
        if {[regexp {^\*D_NET (\S+) ([0-9.eE+-]+)} $line -> key total]} {
            set net [expr {[dict exists $names $key] ? [dict get $names $key] : [regsub -all {\\(.)} $key {\1}]}]
            set skipping [expr {$net eq $drop}]
            if {$skipping} {
                continue
            }
            if {![dict exists $scales $net]} {
                error "clock coupling: $net of $base has no scale"
            }
            set scale [dict get $scales $net]
            set line [format "*D_NET %s %.6g" $key [expr {$total * $scale}]]
        } elseif {$skipping} {
            if {[string match {\*END*} $line]} {
                set skipping 0
            }
            continue
        } elseif {[string match {\*CAP*} $line]} {
            set in_caps 1
        } elseif {[string match {\*RES*} $line] || [string match {\*END*} $line]} {
            set in_caps 0
        } elseif {$in_caps && [regexp {^(\d+) (\S+) ([0-9.eE+-]+)$} $line -> index node cap]} {
            set line [format "%s %s %.6g" $index $node [expr {$cap * $scale}]]
        } elseif {$in_caps && [string trim $line] ne ""} {
            error "clock coupling: unexpected capacitance line in $base: $line"
        }
        puts $out $line
    }
    close $in
    close $out
}

set scales_late {}
set scales_early {}
set bound_late {}
set bound_early {}
foreach row $rows {
    lassign $row name clock total coupled meeting
    dict set scales_late $name [expr {($total + $meeting) / $total}]
    dict set scales_early $name [expr {($total - $meeting) / $total}]
    dict set bound_late $name [expr {($total + $coupled) / $total}]
    dict set bound_early $name [expr {($total - $coupled) / $total}]
}
foreach kind {late early} {
    scaled_spef $base_spef [file join $out_dir clock_$kind.spef] [set scales_$kind] $drop_net
    scaled_spef $base_spef [file join $out_dir clock_bound_$kind.spef] [set bound_$kind] $drop_net
}

# readings: each register's clock arrival, and each end's setup and hold
proc sink_arrivals {} {
    set arrivals {}
    dict for {name clock} $::sinks {
        set pin [get_pins $name]
        dict set arrivals $name [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    return $arrivals
}

proc end_paths {side} {
    set ends {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_full_name [$end pin]]
        set slack [sta::time_sta_ui [$end slack]]
        if {[dict exists $ends $pin] && [lindex [dict get $ends $pin] 0] <= $slack} {
            continue
        }
        dict set ends $pin [list $slack [sta::time_sta_ui [$end check_crpr]] [get_full_name [$end startpoint]]]
    }
    if {![dict size $ends]} {
        error "clock coupling: no $side path ends can be read"
    }
    return $ends
}

proc worst_of {ends} {
    set worst ""
    dict for {pin row} $ends {
        if {$worst eq "" || [lindex $row 0] < [lindex $worst 1]} {
            set worst [list $pin [lindex $row 0]]
        }
    }
    return $worst
}

set before_arrivals [sink_arrivals]
set before_setup [end_paths max]
set before_hold [end_paths min]

# each clock net's late and early capacitance must be the file's, or the
# reading kept what the extraction gave
proc read_clock_files {late early scales_late scales_early base_caps} {
    read_spef -max $late
    read_spef -min $early
    set missing {}
    set scene [sta::cmd_scene]
    dict for {name base} $base_caps {
        set net [dict get $::net_by_name $name]
        set max_cap [expr {[$net wire_capacitance [sta::cmd_corner] max] * 1e15}]
        set min_cap [expr {[$net wire_capacitance [sta::cmd_corner] min] * 1e15}]
        set want_max [expr {$base * [dict get $scales_late $name]}]
        set want_min [expr {$base * [dict get $scales_early $name]}]
        if {abs($max_cap - $want_max) > 0.001 + 1e-3 * $want_max || abs($min_cap - $want_min) > 0.001 + 1e-3 * $want_min} {
            lappend missing [format "%s (late %.4f fF, want %.4f; early %.4f fF, want %.4f)" $name $max_cap $want_max $min_cap $want_min]
        }
    }
    return $missing
}

set base_caps {}
foreach row $rows {
    dict set base_caps [lindex $row 0] [lindex $row 2]
}

proc reading {label late early scales_late scales_early} {
    set missing [read_clock_files $late $early $scales_late $scales_early $::base_caps]
    if {[llength $missing]} {
        puts "FAIL clock coupling $::level $::corner $::mode: [llength $missing] clock nets do not carry the file's capacitance, [lrange $missing 0 2]"
        exit 1
    }
    return [list [sink_arrivals] [end_paths max] [end_paths min]]
}

lassign [reading windowed [file join $out_dir clock_late.spef] [file join $out_dir clock_early.spef] \
    $scales_late $scales_early] windowed_arrivals windowed_setup windowed_hold
# A cure of the layout needs the windowed reading alone, and the session goes
# on with it.
if {[info exists clock_windowed_only] && $clock_windowed_only} {
    return
}
lassign [reading bound [file join $out_dir clock_bound_late.spef] [file join $out_dir clock_bound_early.spef] \
    $bound_late $bound_early] bound_arrivals bound_setup bound_hold

# largest arrival changes at the sinks
proc arrival_changes {before after} {
    set late_worst {0 -}
    set early_worst {0 -}
    set over 0
    dict for {name values} $after {
        lassign [dict get $before $name] late_before early_before
        lassign $values late early
        set late_change [expr {$late - $late_before}]
        set early_change [expr {$early_before - $early}]
        if {$late_change > [lindex $late_worst 0]} {
            set late_worst [list $late_change $name]
        }
        if {$early_change > [lindex $early_worst 0]} {
            set early_worst [list $early_change $name]
        }
        if {$late_change > 6.0 || $early_change > 6.0} {
            incr over
        }
    }
    return [list $late_worst $early_worst $over]
}

# setup takes no credit for coupling on the clock path that launch and capture
# share, since their edges are a period apart: the growth of the pessimism
# removal is taken back off, path by path, for the worst ends
proc setup_without_credit {after files largest_move} {
    set rows {}
    dict for {pin row} $after {
        lappend rows [list $pin {*}$row]
    }
    set rows [lsort -real -index 1 $rows]
    # the same paths with the clock nets as extracted
    read_spef -max [lindex $files 0]
    read_spef -min [lindex $files 1]
    set worst ""
    set checked 0
    foreach row $rows {
        lassign $row pin slack crpr start
        # the credit taken back is at most the largest move of a clock arrival
        if {$worst ne "" && $slack - $largest_move >= [lindex $worst 1]} {
            break
        }
        incr checked
        set from [get_pins -quiet $start]
        if {$from eq ""} {
            set from [get_ports -quiet $start]
        }
        set to [get_pins -quiet $pin]
        if {$to eq ""} {
            set to [get_ports -quiet $pin]
        }
        set paths {}
        catch {set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]}
        if {![llength $paths]} {
            error "clock coupling: the path from $start to $pin cannot be timed again"
        }
        set plain_crpr [sta::time_sta_ui [[lindex $paths 0] check_crpr]]
        set corrected [expr {$slack - max(0.0, $crpr - $plain_crpr)}]
        if {$worst eq "" || $corrected < [lindex $worst 1]} {
            set worst [list $pin $corrected $slack [expr {$crpr - $plain_crpr}] $start]
        }
    }
    return [list $worst $checked]
}

# a reading of the clock nets as extracted restores the session's own figures
proc unscaled {} {
    set ones {}
    foreach row $::rows {
        dict set ones [lindex $row 0] 1.0
    }
    return $ones
}
scaled_spef $base_spef [file join $out_dir clock_plain.spef] [unscaled]
set plain_files [list [file join $out_dir clock_plain.spef] [file join $out_dir clock_plain.spef]]
lassign [arrival_changes $before_arrivals $windowed_arrivals] late_worst early_worst
set windowed_move [expr {[lindex $late_worst 0] + [lindex $early_worst 0]}]
lassign [setup_without_credit $windowed_setup $plain_files $windowed_move] windowed_setup_worst windowed_checked
set restored_setup [worst_of [end_paths max]]
set restored_hold [worst_of [end_paths min]]
if {abs([lindex $restored_setup 1] - [lindex [worst_of $before_setup] 1]) > 0.05
    || abs([lindex $restored_hold 1] - [lindex [worst_of $before_hold] 1]) > 0.05} {
    error "clock coupling: the clock nets read back as extracted do not give the session's own slacks\
        (setup [lindex $restored_setup 1] against [lindex [worst_of $before_setup] 1],\
        hold [lindex $restored_hold 1] against [lindex [worst_of $before_hold] 1])"
}
# the bound's setup was read before the plain files, so read it again
read_spef -max [file join $out_dir clock_bound_late.spef]
read_spef -min [file join $out_dir clock_bound_early.spef]
set bound_setup [end_paths max]
lassign [arrival_changes $before_arrivals $bound_arrivals] late_worst early_worst
set bound_move [expr {[lindex $late_worst 0] + [lindex $early_worst 0]}]
lassign [setup_without_credit $bound_setup $plain_files $bound_move] bound_setup_worst bound_checked


# the session goes on with the windowed reading
read_spef -max [file join $out_dir clock_late.spef]
read_spef -min [file join $out_dir clock_early.spef]
