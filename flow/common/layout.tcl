set rcx_rules [file join $platform_dir rcx_patterns.rules]

# options that only the installed layout tool takes come from the environment
proc tool_options {variable} {
    if {[info exists ::env($variable)]} {
        return $::env($variable)
    }
    return {}
}

proc read_corners {corners} {
    set_thread_count $::threads
    define_corners {*}$corners
    foreach corner $corners {
        set files [cell_libraries $corner]
        if {[dict exists $::macro_libraries $corner]} {
            lappend files {*}[dict get $::macro_libraries $corner]
        }
        foreach file $files {
            read_liberty -corner $corner $file
        }
    }
}

proc open_layout {file {corners {ss ff}}} {
    read_corners $corners
    read_db $file
    set_dont_use $::dont_use
    source_tool_hooks
}

proc save_layout {stage} {
    file mkdir $::route_dir
    write_db [file join $::route_dir $stage.odb]
    write_def [file join $::route_dir $stage.def]
}

# The SDC is read again once the tree stands, so that port budgets count from
# the mean clock arrival of the built tree.
proc read_constraints {} {
    read_sdc $::sdc_file
    source $::layer_rc_tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    source_tool_hooks
}

# Hold is repaired with scan_en free, so that the shift paths into SI and SE
# get their buffers too, and then under the shift constraints, whose inputs
# have no minimum delay. Setup of the scan paths is judged in shift mode alone.
proc repair_both_modes {} {
    repair_design
    repair_timing -setup -setup_margin $::setup_margin {*}$::setup_repair_options
    unset_case_analysis [get_ports $::scan_enable_port]
    repair_hold
    read_sdc $::shift_sdc_file
    repair_hold
    read_constraints
}

# The delay cells are kept from every repair but hold, where one of them takes
# the place of a chain of buffers.
proc repair_hold {} {
    if {[llength $::hold_cells]} {
        unset_dont_use $::hold_cells
    }
    repair_timing -hold -hold_margin $::hold_margin
    if {[llength $::hold_cells]} {
        set_dont_use $::hold_cells
    }
}

# Sign-off wants a buffer between every input port and the logic behind it.
# Repair takes out buffers that it did not place, or sizes them away, so the
# buffers at the ports are kept by dont_touch, and a port that has none gets
# one.
proc buffer_bare_inputs {buffer} {
    set count 0
    foreach port [all_inputs -no_clocks] {
        set net [get_nets -quiet -of_objects $port]
        if {$net eq ""} {
            continue
        }
        set loads [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == input"]]
        set bare 0
        foreach cell $loads {
            if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
                set bare 1
            }
        }
        if {$bare} {
            set name [string map {[ _ ] _} [get_full_name $port]]
            set_dont_touch [insert_buffer -net [get_full_name $net] -buffer_cell $buffer \
                -buffer_name port_buffer_$name -net_name port_net_$name]
            incr count
        } elseif {[llength $loads]} {
            set_dont_touch $loads
        }
    }
    puts "port buffers added: $count"
}

# The same holds for every output port that logic drives directly.
proc buffer_bare_outputs {buffer} {
    set count 0
    foreach port [all_outputs] {
        set net [get_nets -quiet -of_objects $port]
        if {$net eq ""} {
            continue
        }
        set drivers [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
        if {![llength $drivers]} {
            continue
        }
        set bare 0
        foreach cell $drivers {
            if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
                set bare 1
            }
        }
        if {$bare} {
            set name [string map {[ _ ] _} [get_full_name $port]]
            set_dont_touch [insert_buffer -net [get_full_name $net] -buffer_cell $buffer \
                -buffer_name port_buffer_$name -net_name port_net_$name]
            incr count
        } else {
            set_dont_touch $drivers
        }
    }
    puts "output port buffers added: $count"
}

proc report_stage {stage} {
    set reports [file join $::route_dir reports]
    file mkdir $reports
    set prefix [file join $reports $stage]
    set corners [lmap scene [sta::scenes] { $scene name }]

    report_design_area > $prefix.area.rpt
    report_cell_usage > $prefix.cells.rpt
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
    report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $prefix.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.rpt
    file delete $prefix.clock.rpt
    foreach corner $corners {
        report_clock_latency -corner $corner >> $prefix.clock.rpt
        report_clock_skew -corner $corner >> $prefix.clock.rpt
        report_clock_skew -hold -corner $corner >> $prefix.clock.rpt
    }

    set cells [llength [get_cells -filter "ref_name !~ FILLER* && ref_name !~ DECAP* && ref_name !~ TAPCELL*" *]]
    set summary [open $prefix.summary.rpt w]
    puts $summary "$stage cells $cells"
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        puts $summary [format "%s %s setup %.1f tns %.1f hold %.1f" $stage $corner $setup $tns $hold]
    }
    close $summary
    set channel [open $prefix.summary.rpt]
    puts [string trim [read $channel]]
    close $channel
    report_design_area
}

# Signal nets whose pins span more than the given length, and with
# block_inputs set every net into a hardened block or memory, get twice the
# spacing on every layer, so that less of their load is coupled to the nets
# that run beside them. Clock nets keep the rule of the tree.
proc space_long_nets {rule min_length {block_inputs 0}} {
    if {$min_length <= 0 && !$block_inputs} {
        return
    }
    create_ndr -name $rule -spacing *2
    set block [ord::get_db_block]
    set limit [expr {round($min_length * [$block getDbUnitsPerMicron])}]
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
            continue
        }
        set xs {}
        set ys {}
        set into_block 0
        foreach iterm [$net getITerms] {
            if {$block_inputs && [$iterm isInputSignal] && [[$iterm getInst] isBlock]} {
                set into_block 1
            }
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
        if {[llength $xs] < 2} {
            continue
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$into_block || ($min_length > 0 && $span > $limit)} {
            assign_ndr -ndr $rule -net [$net getName]
            incr count
        }
    }
    puts "spacing rule $rule on $count nets whose pins span over $min_length um[expr {$block_inputs ? " or that enter a block" : ""}]"
}
