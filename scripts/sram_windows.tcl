source [file join [file dirname [info script]] .. flow age_top route_settings.tcl]
source [file join $flow_root age_top clock_report.tcl]

proc setting {variable default} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        return $::env($variable)
    }
    return $default
}

set database [setting SRAM_WINDOWS_DB [file join $route_dir final.odb]]
set spef [setting SRAM_WINDOWS_SPEF [file rootname $database].spef]
set corner [setting SRAM_WINDOWS_CORNER ss]
set mode [setting SRAM_WINDOWS_MODE func]
set report_file [setting SRAM_WINDOWS_REPORT [file join $route_dir reports sram_windows_${corner}_$mode.rpt]]

foreach file [list $database $spef] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}
if {![dict exists $macro_libraries $corner]} {
    error "no libraries for corner $corner"
}

open_layout $database [list $corner]
set ::clock_tree_built 1
if {$mode eq "shift"} {
    set sdc_file $shift_sdc_file
} elseif {$mode ne "func"} {
    error "unknown mode $mode"
}
read_constraints
read_spef $spef

# With SRAM_WINDOWS_SELFTEST set, the first SRAM's clock comes 150 ps late
# through a chain of delay cells, which the check must fail.
if {[setting SRAM_WINDOWS_SELFTEST 0]} {
    set first [lindex [lsort [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        $inst getName
    }]] 0]
    for {set index 0} {$index < 6} {incr index} {
        insert_buffer -load_pins [get_pins $first/$sram_clock_pin] -buffer_cell HB4xp67_ASAP7_75t_R \
            -buffer_name selftest_delay_$index -net_name selftest_delay_net_$index
    }
}

proc worst_path {args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

# the clock gate that feeds an SRAM, through the buffers after it
proc sram_gate {pin} {
    set net [get_nets -of_objects $pin]
    for {set depth 0} {$depth < 12} {incr depth} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        if {[string match ICG* [get_property $cell ref_name]]} {
            return [get_full_name $cell]
        }
        set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
    }
    return ""
}

# The clock pin may move early until the first of write data, address or
# enable setup, the gate's enable setup or read data hold runs out, and late
# until the first of write data or address hold or read data setup does.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams [$inst getName]
    }
}
if {[llength $srams] != 8} {
    error "found [llength $srams] SRAMs, not 8"
}
set report [open $report_file w]
puts $report "SRAM clock windows, $corner $mode"
puts $report [format "%-26s %8s %8s %8s %8s %8s  %s" sram arrival early late "-early" "+late" "limits"]
set failures {}
foreach sram [lsort $srams] {
    set clock_pin [get_pins $sram/$sram_clock_pin]
    set arrival [pin_time $clock_pin arrival_max_rise]
    set inputs [get_pins -quiet [list $sram/wd_in* $sram/addr_in* $sram/we_in $sram/ce_in]]
    if {![llength $inputs]} {
        error "no data inputs on $sram"
    }
    set gate [sram_gate $clock_pin]
    if {$gate eq ""} {
        error "no clock gate before $sram"
    }
    set early_limits [list "input setup" [worst_path -to $inputs -path_delay max] \
        "gate enable setup" [worst_path -to [get_pins $gate/ENA] -path_delay max] \
        "read hold" [worst_path -from $clock_pin -path_delay min]]
    set late_limits [list "input hold" [worst_path -to $inputs -path_delay min] \
        "read setup" [worst_path -from $clock_pin -path_delay max]]
    set sides {}
    set notes {}
    foreach limits [list $early_limits $late_limits] {
        set room ""
        foreach {name worst} $limits {
            if {$worst eq ""} {
                error "no $name path at $sram"
            }
            lassign $worst slack endpoint
            if {$room eq "" || $slack < [lindex $room 0]} {
                set room [list $slack $name $endpoint]
            }
        }
        lappend sides $room
        lappend notes "[lindex $room 1] [format %.1f [lindex $room 0]] ([lindex $room 2])"
    }
    lassign $sides early late
    set early_edge [expr {$arrival - [lindex $early 0]}]
    set late_edge [expr {$arrival + [lindex $late 0]}]
    puts $report [format "%-26s %8.1f %8.1f %8.1f %8.1f %8.1f  %s" $sram $arrival $early_edge $late_edge \
        [lindex $early 0] [lindex $late 0] [join $notes ", "]]
    if {$early_edge > $late_edge} {
        lappend failures "$sram: empty window, [format %.1f [expr {$early_edge - $late_edge}]] ps short"
    } elseif {$arrival < $early_edge || $arrival > $late_edge} {
        lappend failures "$sram: clock at [format %.1f $arrival] ps outside [format %.1f $early_edge] to [format %.1f $late_edge] ps"
    }
}
foreach failure $failures {
    puts $report "FAIL $failure"
    puts "FAIL $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts $report "$verdict SRAM windows $corner $mode"
close $report
puts "$verdict SRAM windows $corner $mode: $report_file"
if {[llength $failures]} {
    exit 1
}
