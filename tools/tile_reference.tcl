foreach variable {REFERENCE_CORNER REFERENCE_FILE} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "tile reference: $variable is not set"
    }
}
set corner $::env(REFERENCE_CORNER)
set reference_file $::env(REFERENCE_FILE)
set straps_def [expr {[info exists ::env(REFERENCE_DEF)] ? $::env(REFERENCE_DEF) : ""}]
set minimum_ps [expr {[info exists ::env(REFERENCE_MIN_PS)] ? $::env(REFERENCE_MIN_PS) : 300}]
file delete $reference_file

source [file join [file dirname [info script]] .. flow age_tile route_settings.tcl]
set aim {-share 1 -early 1 -stacks 0 -ports 0 -pins 0 -cover 1}

proc data_delay {start end_name} {
    set clock_pin [get_pins $start/CLK]
    set paths [find_timing_paths -from $clock_pin -to [get_pins $end_name] -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        error "tile reference: no path from $start to $end_name"
    }
    return [expr {[sta::time_sta_ui [[lindex $paths 0] data_arrival_time]] - [get_property $clock_pin arrival_max_rise]}]
}

# the tile with the top's straps over it: the path chosen in the tile alone,
# timed without coupling
if {$straps_def ne ""} {
    set path_file $::env(REFERENCE_PATH)
    foreach file [list $straps_def $path_file] {
        if {![file isfile $file]} {
            error "tile reference: $file is missing"
        }
    }
    set channel [open $path_file]
    lassign [split [string trim [read $channel]] \t] start end_name
    close $channel
    read_corners $corner
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $straps_def
    set_dont_use $dont_use
    source_tool_hooks
    set ::clock_tree_built 1
    read_constraints
    extract_parasitics -ext_model_file $rcx_rules -for_timing -pairs
    set_joint_inputs 0
    set_signoff_aim -coupling 1 {*}$aim
    set plain [data_delay $start $end_name]
    set channel [open $reference_file w]
    puts $channel [join [list $start $end_name [format %.2f $plain] $straps_def] \t]
    close $channel
    puts [format "tile reference with straps at %s: %s to %s, %.1f ps without coupling in %s" $corner $start $end_name $plain $straps_def]
    exit 0
}

open_layout [file join $route_dir final.odb] $corner
set ::clock_tree_built 1
read_constraints
read_spef [file join $route_dir final.spef]
extract_parasitics -ext_model_file $rcx_rules -for_timing -pairs
set_signoff_aim -coupling 2 {*}$aim
# the term for inputs that switch together goes by each session's windows, so
# the reference leaves it off at both levels
set_joint_inputs 0

# the worst path between two registers of the tile's west half, where no
# wire of the top's spine runs above it in the leftmost tile
set block [ord::get_db_block]
set half [expr {[[$block getDieArea] xMax] / 2}]
proc west {name} {
    set inst [[ord::get_db_block] findInst $name]
    return [expr {$inst ne "NULL" && [lindex [$inst getLocation] 0] < $::half}]
}
set chosen ""
foreach end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1] {
    set end_pin [$end pin]
    set start_pin [$end startpoint]
    if {[get_property $start_pin is_port] || [get_property $end_pin is_port]} {
        continue
    }
    set start [get_full_name [get_cells -of_objects $start_pin]]
    set finish [get_full_name [get_cells -of_objects $end_pin]]
    if {[llength [get_pins -quiet $start/CLK]] && [west $start] && [west $finish]} {
        set chosen [list $start [get_full_name $end_pin]]
        break
    }
}
if {$chosen eq ""} {
    error "tile reference: no register path in the west half"
}
lassign $chosen start end_name
set delay [data_delay $start $end_name]
set_signoff_aim -coupling 1 {*}$aim
set plain [data_delay $start $end_name]
# a short path would hide a change of wire load in its cell delays
if {$plain < $minimum_ps} {
    error [format "tile reference: the chosen path from %s is only %.1f ps, below %s ps" $start $plain $minimum_ps]
}
set channel [open $reference_file w]
puts $channel [join [list $start $end_name [format %.2f $delay] [format %.2f $plain]] \t]
close $channel
puts [format "tile reference at %s: %s to %s, data delay %.1f ps, %.1f ps without coupling" $corner $start $end_name $delay $plain]
