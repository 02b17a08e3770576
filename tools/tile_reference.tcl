foreach variable {REFERENCE_CORNER REFERENCE_FILE} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "tile reference: $variable is not set"
    }
}
set corner $::env(REFERENCE_CORNER)
set reference_file $::env(REFERENCE_FILE)
file delete $reference_file

source [file join [file dirname [info script]] .. flow age_tile route_settings.tcl]
open_layout [file join $route_dir final.odb] $corner
set ::clock_tree_built 1
read_constraints
read_spef [file join $route_dir final.spef]
extract_parasitics -ext_model_file $rcx_rules -for_timing -pairs
set_signoff_aim -coupling 2 -share 1 -early 1 -stacks 0 -ports 0 -pins 0 -cover 1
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
set clock_pin [get_pins $start/CLK]
set path [lindex [find_timing_paths -from $clock_pin -to [get_pins $end_name] -path_delay max -group_path_count 1] 0]
set delay [expr {[sta::time_sta_ui [$path data_arrival_time]] - [get_property $clock_pin arrival_max_rise]}]
set_signoff_aim -coupling 1 -share 1 -early 1 -stacks 0 -ports 0 -pins 0 -cover 1
set path [lindex [find_timing_paths -from $clock_pin -to [get_pins $end_name] -path_delay max -group_path_count 1] 0]
set plain [expr {[sta::time_sta_ui [$path data_arrival_time]] - [get_property $clock_pin arrival_max_rise]}]
set channel [open $reference_file w]
puts $channel [join [list $start $end_name [format %.2f $delay] [format %.2f $plain]] \t]
close $channel
puts [format "tile reference at %s: %s to %s, data delay %.1f ps, %.1f ps without coupling" $corner $start $end_name $delay $plain]
