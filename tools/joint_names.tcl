foreach variable {NAMES_PAIR NAMES_INSTANCES NAMES_REPORT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "joint names: $variable is not set"
    }
}
set pair_file $::env(NAMES_PAIR)
set instances $::env(NAMES_INSTANCES)
set report_file $::env(NAMES_REPORT)
set corner ss
set tile_netlist build/age_tile/route/final.v
set tile_spef build/age_tile/route/final.spef
set sdc_file constraints/age_tile/func.sdc
file delete $report_file

source [file join [file dirname [info script]] .. flow common platform.tcl]
foreach file [list $pair_file $tile_netlist $tile_spef $sdc_file] {
    if {![file isfile $file]} {
        error "joint names: $file is missing"
    }
}
foreach file [cell_libraries $corner] {
    read_liberty $file
}
read_verilog $tile_netlist
read_verilog $pair_file
link_design tile_pair
foreach instance $instances {
    if {[llength [get_cells -quiet $instance]] != 1} {
        error "joint names: no instance $instance in $pair_file"
    }
    read_spef -path $instance $tile_spef
}
set ::clock_tree_built 1
read_sdc $sdc_file

# every register end of each copy, {inner name {instance slack}}
proc copy_ends {side} {
    set ends {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_full_name [$end pin]]
        if {[regexp {^([^/]+)/(.+)$} $pin -> instance inner]} {
            dict set ends $inner $instance [sta::time_sta_ui [$end slack]]
        }
    }
    if {![dict size $ends]} {
        error "joint names: no $side ends in the copies"
    }
    return $ends
}

# Both copies have the same netlist, parasitics, inputs and clock, so any
# difference between them comes from their names alone.
set lines [list "two copies of age_tile named [join $instances { and }], sharing every input, with the tile's own parasitics" \
    "timing at SS in func mode, the estimate with coupling counted once, with and without the term for inputs that switch together" ""]
set aim {-coupling 1 -share 1 -early 1 -stacks 0 -ports 0 -pins 0 -cover 1}
set_signoff_aim {*}$aim
lassign $instances first second
set summary {}
foreach joint {1 0} {
    set_joint_inputs $joint
    foreach side {max min} check {setup hold} {
        set ends [copy_ends $side]
        set differing 0
        set largest 0.0
        set largest_end ""
        set worst [dict create $first "" $second ""]
        dict for {inner slacks} $ends {
            if {![dict exists $slacks $first] || ![dict exists $slacks $second]} {
                error "joint names: $inner is timed in one copy only"
            }
            foreach instance $instances {
                set value [dict get $slacks $instance]
                if {[dict get $worst $instance] eq "" || $value < [lindex [dict get $worst $instance] 0]} {
                    dict set worst $instance [list $value $inner]
                }
            }
            set difference [expr {abs([dict get $slacks $first] - [dict get $slacks $second])}]
            if {$difference > 1.0} {
                incr differing
            }
            if {$difference > $largest} {
                set largest $difference
                set largest_end $inner
            }
        }
        set term [expr {$joint ? "with the term" : "without it"}]
        lappend lines [format "%-13s %-5s ends %5d, differing over 1 ps %5d, largest %.1f ps at %s" $term $check \
            [dict size $ends] $differing $largest $largest_end]
        foreach instance $instances {
            lassign [dict get $worst $instance] value inner
            lappend lines [format "%-13s %-5s worst in %-8s %7.1f ps at %s" "" $check $instance $value $inner]
        }
        lappend summary [format "%s %s %d" $term $check $differing]
    }
}
set_joint_inputs 1
set_signoff_aim -off
lappend lines "" "joint names: ends differing between the copies by more than 1 ps: [join $summary {, }]"
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [lindex $lines end]
