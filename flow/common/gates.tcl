proc fail_gate {gate message} {
    error "gate $gate failed: $message"
}

# constraints that match nothing
# The messages of the read are kept and searched in this session, because a
# pattern that matches no object is only a warning to the timer, and the rest
# of the SDC would then be read without it.
proc read_timing_setup_checked {} {
    tee -variable messages read_timing_setup
    set missing [regexp -all -line -inline {^.*\m(?:WARNING|ERROR)\M.* not found.*$} $messages]
    if {[llength $missing]} {
        fail_gate sdc "no object matches these names in $::sdc_file:\n[join $missing \n]"
    }
    puts "gate sdc passed: every object named in $::sdc_file was found"
}

# unconstrained and unclocked paths
# An input without a delay passes only where a set_max_delay bounds its paths,
# which is how the asynchronous resets are constrained. The report is written
# on a pass alone, so that make never takes a failed check for a finished one.
proc check_constraints {mode report} {
    file delete $report
    with_output_to_variable findings { check_setup -verbose }
    set gaps {}
    set bounded {}
    set heading {}
    set members {}
    foreach line [split $findings \n] {
        if {[regexp {^Warning: (.*)$} $line -> heading]} {
            dict set members $heading 0
            continue
        }
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        dict incr members $heading
        if {[string match "*missing set_input_delay*" $heading] &&
            [llength [find_timing_paths -from [get_ports $name] -path_delay max]]} {
            lappend bounded $name
            continue
        }
        dict lappend gaps [string trimright $heading .] $name
    }
    if {[dict size $gaps]} {
        set lines {}
        dict for {heading names} $gaps {
            set more [expr {[llength $names] > 8 ? " and [expr {[llength $names] - 8}] more" : ""}]
            lappend lines "$heading: [join [lrange $names 0 7] { }]$more"
        }
        fail_gate constraints "the $mode mode leaves gaps:\n[join $lines \n]"
    }
    dict for {heading count} $members {
        if {$count == 0} {
            fail_gate constraints "the $mode mode check gave a finding without a list: $heading"
        }
    }
    file mkdir [file dirname $report]
    set channel [open $report w]
    puts $channel "mode $mode: no unconstrained endpoints, unclocked registers, ports without delay or loops"
    foreach name $bounded {
        puts $channel "input $name has no delay and is bounded by set_max_delay"
    }
    close $channel
    puts "gate constraints passed: the $mode mode has no unconstrained or unclocked endpoints, ports or loops"
}

# macro legality
# A macro must lie inside the core, on a row boundary, with every signal pin
# centred on a track of its layer, in an orientation that keeps the rows
# upright, and clear of every other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row_origin [lindex [[lindex [$block getRows] 0] getOrigin] 1]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set faults {}

    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }

    foreach inst $macros {
        set name [$inst getName]
        if {![$inst isPlaced]} {
            lappend faults "$name is not placed"
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            lappend faults "$name has orientation [$inst getOrient]"
        }
        if {([$box yMin] - $row_origin) % $row_height != 0} {
            lappend faults "$name starts at y [ord::dbu_to_microns [$box yMin]], off the row grid"
        }
        set off_track 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set mpins [[$iterm getMTerm] getMPins]
            if {![llength $mpins]} {
                continue
            }
            set layer [[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer]
            set pin [$iterm getBBox]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
                set axis Y
            } else {
                set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
                set axis X
            }
            set layer_name [$layer getName]
            if {![info exists tracks($layer_name,$axis)]} {
                set tracks($layer_name,$axis) {}
                set grid [$block findTrackGrid $layer]
                if {$grid ne "NULL"} {
                    foreach line [$grid getGrid$axis] {
                        dict set tracks($layer_name,$axis) $line 1
                    }
                }
            }
            if {![dict exists $tracks($layer_name,$axis) $centre]} {
                incr off_track
            }
        }
        if {$off_track} {
            lappend faults "$name has $off_track signal pins off the routing tracks"
        }
    }

    foreach first $macros {
        set first_box [$first getBBox]
        foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
            set second_box [$second getBBox]
            if {[$first_box xMin] < [$second_box xMax] && [$second_box xMin] < [$first_box xMax] &&
                [$first_box yMin] < [$second_box yMax] && [$second_box yMin] < [$first_box yMax]} {
                lappend faults "[$first getName] overlaps [$second getName]"
            }
        }
    }

    if {[llength $faults]} {
        fail_gate macros "faults among the [llength $macros] macros:\n[join $faults \n]"
    }
    puts "gate macros passed: [llength $macros] macros inside the core, on the grid, upright and apart"
}

# supply connections
# Every supply pin must sit on a supply net of its own kind. global_connect
# joins open pins first but leaves a pin that is tied to another net, so
# those are counted here.
proc check_supplies {nets} {
    global_connect
    set block [ord::get_db_block]
    set open {}
    set count 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            incr count
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        fail_gate supplies "supply pins not on a supply net ([llength $open] of $count):\n[join [lrange $open 0 19] \n]"
    }
    foreach net $nets {
        if {[catch {check_power_grid -net $net} message]} {
            fail_gate supplies "the grid of $net is broken: $message"
        }
    }
    puts "gate supplies passed: $count supply pins connected, grids of [join $nets { and }] whole"
}
