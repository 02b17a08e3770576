proc eco_instances {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc eco_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set names {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend names [$net getName]
            }
        }
        dict set nets [$inst getName] $names
    }
    return $nets
}

# worst slack, total negative slack and limit violations in each mode and corner
proc eco_figures {label channel} {
    foreach mode {func shift} {
        if {$mode eq "shift"} {
            read_sdc $::shift_sdc_file
        }
        foreach corner {ss ff} {
            set scene [sta::find_scene $corner]
            puts $channel [format "%-6s %-5s %-2s setup %7.1f tns %8.1f hold %7.1f tns %8.1f" \
                $label $mode $corner \
                [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
                [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
        }
        puts $channel [format "%-6s %-5s slew %d capacitance %d fanout %d" $label $mode \
            [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    }
    read_constraints
}

# cells added, removed and resized against a snapshot from eco_instances
proc eco_changes {before channel} {
    set after [eco_instances]
    set added {}
    set resized {}
    set removed {}
    dict for {name master} $after {
        if {![dict exists $before $name]} {
            lappend added "$name $master"
        } elseif {[dict get $before $name] ne $master} {
            lappend resized "$name [dict get $before $name] -> $master"
        }
    }
    dict for {name master} $before {
        if {![dict exists $after $name]} {
            lappend removed "$name $master"
        }
    }
    puts $channel "added [llength $added], resized [llength $resized], removed [llength $removed]"
    foreach {title list} [list added $added resized $resized removed $removed] {
        foreach line $list {
            puts $channel "$title $line"
        }
    }
    return [expr {[llength $added] + [llength $resized] + [llength $removed]}]
}

# nets whose pins were added, removed or moved since the snapshot
proc eco_touched_nets {before before_nets moved} {
    set block [ord::get_db_block]
    set nets {}
    dict for {name names} $before_nets {
        if {[$block findInst $name] ne "NULL"} continue
        foreach net_name $names {
            set net [$block findNet $net_name]
            if {$net ne "NULL"} {
                dict set nets $net_name $net
            }
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
                && ![dict exists $moved $name]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [dict values $nets]
}

proc eco_locations {} {
    set locations {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set locations [$inst getName] [$inst getLocation]
    }
    return $locations
}

proc eco_moved_since {locations} {
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]} {
            dict set moved $name 1
        }
    }
    return $moved
}

proc eco_worst {delay} {
    set worst 1e30
    foreach corner {ss ff} {
        set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $delay]]
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}

# The repairs run only where a limit or a margin is missed, because hold repair
# also pads endpoints that meet their margin, and a clean design must come out
# unchanged.
proc eco_repair {mode channel} {
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
        + [sta::max_fanout_violation_count]}]
    if {$limits} {
        puts $channel "$mode: repair of $limits slew, capacitance and fanout misses"
        repair_design
    }
    set setup [eco_worst max]
    if {$setup < $::setup_margin} {
        puts $channel [format "%s: setup repair from %.1f ps against a margin of %s ps" $mode $setup $::setup_margin]
        repair_timing -setup -setup_margin $::setup_margin {*}$::setup_repair_options
    }
    set hold [eco_worst min]
    if {$hold < $::hold_margin} {
        puts $channel [format "%s: hold repair from %.1f ps against a margin of %s ps" $mode $hold $::hold_margin]
        repair_hold
    }
}

# Each mode holds scan_en constant, which hides the slew and load of its tree
# from the repairs above, while sign-off judges them at every SE pin. The tree
# is checked, and repaired where it misses, with scan_en free.
proc eco_repair_scan_enable {channel} {
    unset_case_analysis [get_ports $::scan_enable_port]
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
        + [sta::max_fanout_violation_count]}]
    puts $channel "scan enable free: slew, capacitance and fanout misses $limits"
    if {$limits} {
        repair_design
    }
    read_constraints
}
