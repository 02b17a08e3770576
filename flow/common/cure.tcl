source [file join $flow_root common eco.tcl]

# The clock coupling check times one corner per session, so the cure does too:
# the FF session only chooses the delay cells for its misses, and the SS
# session adds its own, checks setup, cures the noise victims and routes.
# The cure runs twice, from the repaired layout and then from its own, since
# the new wires of a padded net can move the other ends of that net. Noise
# victims are cured in the first run only.
set corner [input_file CURE_CORNER ss]
set start [input_file CURE_FROM eco]
set stage [input_file CURE_TO cure]
set noise_cures [input_file CURE_NOISE 1]
set cure_dir [file join $route_dir $stage]
set ff_pads_file [file join $route_dir ${stage}_ff.tsv]
set pad_margin 1.5
# A buffer pads an end where a delay cell would cost setup at SS, such as the
# SRAM inputs, whose load slows the delay cells most.
set fast_pad BUFx2_ASAP7_75t_R
# Fill goes in after this stage and adds coupling to the clock nets, so ends
# just above zero are padded too.
set hold_guard 0.5
# The router gives each padded end a new wire whose delay the session cannot
# see yet, so a pad is kept only where SS setup keeps this much beyond its
# delay.
set setup_guard 10.0
# The wire from a pad to an SRAM or tile input runs beside the block's other
# inputs, and its coupling, seen only after the route, cost 37 ps of setup at
# SS in a trial with a guard of 15 ps.
set block_setup_guard 40.0
# The coupling of a rerouted net is seen only after the route.
set noise_setup_guard 40.0
set hold_cells_by_delay [lsort -dictionary $hold_cells]
file mkdir $cure_dir

open_layout [file join $route_dir $start.odb] $corner
set ::clock_tree_built 1
read_constraints
set cure_hooks [input_file CURE_HOOKS ""]
if {![file isfile $cure_hooks]} {
    error "cure: CURE_HOOKS names no file"
}
source $cure_hooks

proc pin_arrival {pin edge} {
    set value [get_property $pin arrival_min_$edge]
    if {[string is double -strict $value] && abs($value) < 1e9} {
        return $value
    }
    return ""
}

# the delay cell's own early delay at this corner, the lesser of its edges
proc pad_delay {inst} {
    set input [get_pins -of_objects [get_cells $inst] -filter "direction==input"]
    set output [get_pins -of_objects [get_cells $inst] -filter "direction==output"]
    set delay ""
    foreach edge {rise fall} {
        set from [pin_arrival $input $edge]
        set to [pin_arrival $output $edge]
        if {$from ne "" && $to ne ""} {
            set value [expr {$to - $from}]
            if {$delay eq "" || $value < $delay} {
                set delay $value
            }
        }
    }
    return $delay
}

# hold ends below the guard in both modes, the worst slack of each, and the
# worst setup slack of every end
proc hold_misses {} {
    set misses {}
    set ::setup_slacks {}
    foreach mode {shift func} {
        lassign [clock_coupling_hold $::design $::corner $mode [file join $::cure_dir ${::corner}_$mode]] hold setup
        dict for {pin row} $setup {
            set slack [lindex $row 0]
            if {![dict exists $::setup_slacks $pin] || $slack < [dict get $::setup_slacks $pin]} {
                dict set ::setup_slacks $pin $slack
            }
        }
        dict for {pin row} $hold {
            set slack [lindex $row 0]
            if {$slack >= $::hold_guard} {
                continue
            }
            if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
                dict set misses $pin $slack
            }
        }
    }
    return $misses
}

# A delay cell goes in front of the end pin alone, so that no other load of
# the net sees it, or in front of an output port whose net has no other load.
# Clock pins are left to the report. An SRAM or tile input takes a buffer,
# since a delay cell driving its load was slower at SS than its setup allowed.
proc pin_on_block {pin} {
    return [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] isBlock]
}

proc pad_end {name cell} {
    set pin [get_pins -quiet $name]
    set index [expr {$::pad_count + 1}]
    if {$pin ne ""} {
        if {[get_property $pin is_register_clock] || [get_property $pin direction] ne "input"} {
            return ""
        }
        if {[pin_on_block $pin]} {
            set cell $::fast_pad
        }
        set inst [insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name cure_hold_$index -net_name cure_hold_net_$index]
    } else {
        set port [get_ports -quiet $name]
        if {$port eq "" || [get_property $port direction] ne "output"} {
            return ""
        }
        set net [get_nets -quiet -of_objects $port]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
            return ""
        }
        # An output port is padded ahead of its port buffer, which keeps
        # driving the port's load. A pad on the port itself drove it with a
        # 507 ps edge at SS, over the 320 ps limit.
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $drivers] == 1} {
            set inputs [get_pins -quiet -of_objects [get_cells -of_objects $drivers] -filter "direction==input"]
            if {[llength $inputs] == 1} {
                # the port buffer is kept by dont_touch, which the insertion refuses
                set port_buffer [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $drivers]]]
                set kept [$port_buffer isDoNotTouch]
                $port_buffer setDoNotTouch 0
                set inst [insert_buffer -load_pins $inputs -buffer_cell $cell -buffer_name cure_hold_$index \
                    -net_name cure_hold_net_$index]
                $port_buffer setDoNotTouch $kept
                incr ::pad_count
                copy_net_rule $inst
                return [get_full_name $inst]
            }
        }

        # A port's driver and net are kept by dont_touch, which the buffer
        # insertion refuses, so both are released around it and kept again.
        set block [ord::get_db_block]
        set kept {}
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set db_inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
            if {$db_inst ne "NULL" && [$db_inst isDoNotTouch]} {
                lappend kept $db_inst
                $db_inst setDoNotTouch 0
            }
        }
        set db_net [$block findNet [get_full_name $net]]
        set net_kept [expr {$db_net ne "NULL" && [$db_net isDoNotTouch]}]
        if {$net_kept} {
            $db_net setDoNotTouch 0
        }
        set inst [insert_buffer -net [get_full_name $net] -buffer_cell $cell -buffer_name cure_hold_$index -net_name cure_hold_net_$index]
        foreach db_inst $kept {
            $db_inst setDoNotTouch 1
        }
        if {$net_kept} {
            $db_net setDoNotTouch 1
        }
    }
    incr ::pad_count
    copy_net_rule $inst
    return [get_full_name $inst]
}

# The nets into the SRAMs and across the top are routed at twice the spacing,
# so the net that a new cell drives takes its input net's rule.
proc copy_net_rule {inst} {
    set block [ord::get_db_block]
    set input [get_nets -of_objects [get_pins -of_objects [get_cells $inst] -filter "direction==input"]]
    set output [get_nets -of_objects [get_pins -of_objects [get_cells $inst] -filter "direction==output"]]
    set rule [[$block findNet [get_full_name $input]] getNonDefaultRule]
    if {$rule ne "NULL"} {
        [$block findNet [get_full_name $output]] setNonDefaultRule $rule
    }
}

# the smallest delay cell whose delay covers the deficit and the margin
proc size_pad {inst deficit} {
    set delay [pad_delay $inst]
    foreach cell $::hold_cells_by_delay {
        if {[get_property [get_cells $inst] ref_name] ne $cell} {
            continue
        }
        set next [lindex $::hold_cells_by_delay [expr {[lsearch $::hold_cells_by_delay $cell] + 1}]]
        if {$delay eq "" || $delay >= $deficit + $::pad_margin || $next eq ""} {
            return [list $cell $delay]
        }
        replace_cell [get_cells $inst] $next
        set delay [pad_delay $inst]
    }
    return [list [get_property [get_cells $inst] ref_name] $delay]
}

set pad_count 0
unset_dont_use $hold_cells
set misses [hold_misses]

if {$corner eq "ff"} {
    set channel [open $ff_pads_file.tmp w]
    puts $channel [join {pin slack cell delay fast_delay} \t]
    dict for {pin slack} $misses {
        set inst [pad_end $pin [lindex $hold_cells_by_delay 0]]
        if {$inst eq ""} {
            puts $channel [join [list $pin $slack - - -] \t]
            continue
        }
        replace_cell [get_cells $inst] $fast_pad
        set fast_delay [pad_delay $inst]
        replace_cell [get_cells $inst] [lindex $hold_cells_by_delay 0]
        lassign [size_pad $inst [expr {-$slack}]] cell delay
        puts $channel [join [list $pin $slack $cell $delay $fast_delay] \t]
    }
    close $channel
    file rename -force $ff_pads_file.tmp $ff_pads_file
    puts "cure at FF: [dict size $misses] hold ends below zero, padded $pad_count"
    exit 0
}

set reports [file join $route_dir reports]
file mkdir $reports
set report [open [file join $reports $stage.rpt] w]
set instances [eco_instances]
set nets [eco_nets]
set locations [eco_locations]
global_route -start_incremental

# hold pads
# Each end takes the larger of the cells chosen at FF and at SS.
set ff_pads {}
set channel [open $ff_pads_file]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] pin slack cell delay fast_delay
    dict set ff_pads $pin [list $slack $cell $fast_delay]
}
close $channel
set ends [lsort -unique [concat [dict keys $ff_pads] [dict keys $misses]]]
puts $report "hold ends below zero with the clock nets' coupling: FF [dict size $ff_pads], SS [dict size $misses], both [llength $ends]"
set pads {}
set removed {}
foreach pin $ends {
    set ff_cell [expr {[dict exists $ff_pads $pin] ? [lindex [dict get $ff_pads $pin] 1] : [lindex $hold_cells_by_delay 0]}]
    if {$ff_cell eq "-"} {
        puts $report "not padded: $pin"
        continue
    }
    set inst [pad_end $pin $ff_cell]
    if {$inst eq ""} {
        puts $report "not padded: $pin"
        continue
    }
    set ss_delay [pad_delay $inst]
    if {[dict exists $misses $pin]} {
        lassign [size_pad $inst [expr {-[dict get $misses $pin]}]] cell ss_delay
    }
    set setup [expr {[dict exists $setup_slacks $pin] ? [dict get $setup_slacks $pin] : 1e30}]
    set ff_deficit [expr {[dict exists $ff_pads $pin] ? -[lindex [dict get $ff_pads $pin] 0] : 0.0}]
    set fast_delay [expr {[dict exists $ff_pads $pin] ? [lindex [dict get $ff_pads $pin] 2] : ""}]
    if {$ss_delay ne "" && $setup - $ss_delay < $setup_guard && ![dict exists $misses $pin]
            && [string is double -strict $fast_delay] && $fast_delay >= $ff_deficit + $pad_margin} {
        replace_cell [get_cells $inst] $fast_pad
        set ss_delay [pad_delay $inst]
    }
    set guard [expr {[get_pins -quiet $pin] ne "" && [pin_on_block [get_pins $pin]] ? $block_setup_guard : $setup_guard}]
    if {$ss_delay eq "" || $setup - $ss_delay < $guard} {
        puts $report [format "not padded: %s, setup %.1f ps at SS against a delay of %s ps" $pin $setup $ss_delay]
        lappend removed $inst
        continue
    }
    dict set pads $pin $inst
    puts $report [format "pad %-60s %-20s FF %6s SS %6s delay at SS %s" $pin [get_property [get_cells $inst] ref_name] \
        [expr {[dict exists $ff_pads $pin] ? [lindex [dict get $ff_pads $pin] 0] : "-"}] \
        [expr {[dict exists $misses $pin] ? [dict get $misses $pin] : "-"}] $ss_delay]
}

if {[llength $removed]} {
    remove_buffers [get_cells $removed]
}
set_dont_use $hold_cells
end_coupling_model
puts $report "pads [dict size $pads], taken out [llength $removed]"

# noise cures
# The list names each victim's driver and its cure, a larger cell or a buffer
# at its output, as scripts/noise_cure.py chose them from the noise screen.
set cures_file [file join $flow_root $design noise_cures.tsv]
set cure_count 0
if {$noise_cures && [file isfile $cures_file]} {
    set channel [open $cures_file]
    while {[gets $channel line] >= 0} {
        if {[string match #* $line] || [string match "net\t*" $line]} {
            continue
        }
        lassign [split $line \t] net driver action from to
        set inst [get_cells -quiet $driver]
        if {$inst eq "" || [get_property $inst ref_name] ne $from || [get_nets -quiet $net] eq ""} {
            puts $report "noise cure skipped: $net, driver $driver is not $from"
            continue
        }
        # A larger driver loads and reroutes its input nets, a buffer delays
        # its output, so either needs setup to spare at SS.
        set pins [get_pins -of_objects $inst -filter [expr {$action eq "buffer" ? "direction==output" : "direction==input"}]]
        set slack [tcl::mathfunc::min 1e30 {*}[lmap pin $pins {
            set value [get_property $pin slack_max]
            expr {[string is double -strict $value] ? $value : 1e30}
        }]]
        if {$slack < $noise_setup_guard} {
            puts $report [format "noise cure skipped: %s, setup %.1f ps at SS at %s" $net $slack $driver]
            continue
        }
        if {$action eq "buffer"} {
            set location [[[ord::get_db_block] findInst [get_full_name $inst]] getLocation]
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            set index [incr cure_count]
            copy_net_rule [insert_buffer -net $net -buffer_cell $to -buffer_name cure_noise_$index -net_name cure_noise_net_$index \
                -location [lmap value $location { expr {double($value) / $dbu} }]]
        } else {
            # port buffers are kept by dont_touch, and keep it once resized
            set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
            set kept [$db_inst isDoNotTouch]
            $db_inst setDoNotTouch 0
            replace_cell $inst $to
            $db_inst setDoNotTouch $kept
        }
        puts $report "noise cure $net: $driver $from, $action $to"
    }
    close $channel
}

# cures of the level's own, in the first run
if {$noise_cures && [llength [info procs level_cures]]} {
    level_cures $report
}

# legalize the new and resized cells only
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $instances $name]
            && [dict get $instances $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set changes [eco_changes $instances $report]
set touched [eco_touched_nets $instances $nets [eco_moved_since $locations]]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts $report "nets rerouted [llength $touched]"

# incremental route
if {$changes} {
    set drc_report [file join $reports ${stage}_drc.rpt]
    detailed_route -or_seed $router_seed -output_drc $drc_report {*}[tool_options DRT_OPTIONS]
    set channel [open $drc_report]
    set violations [regexp -all {violation type} [read $channel]]
    close $channel
    puts $report "router violations $violations"
    if {$violations} {
        close $report
        error "the cure's route left $violations violations, see $drc_report"
    }
}
close $report

read_constraints
extract_parasitics -ext_model_file $rcx_rules
set channel [open [file join $reports $stage.rpt]]
puts [read $channel]
close $channel
report_stage $stage
save_layout $stage
