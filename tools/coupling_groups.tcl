foreach variable {COUPLING_LEVEL COUPLING_CORNER COUPLING_REPORT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "coupling groups: $variable is not set"
    }
}
set level $::env(COUPLING_LEVEL)
set corner $::env(COUPLING_CORNER)
set report_file $::env(COUPLING_REPORT)
switch -- $corner {
    ss { set side max; set check setup }
    ff { set side min; set check hold }
    default { error "coupling groups: COUPLING_CORNER is '$corner', not ss or ff" }
}
file delete $report_file

source [file join [file dirname [info script]] .. flow $level route_settings.tcl]
set db_file [file join $route_dir final.odb]
foreach file [list $db_file $sdc_file $rcx_rules] {
    if {![file isfile $file]} {
        error "coupling groups: $file is missing"
    }
}
open_layout $db_file $corner
set ::clock_tree_built 1
read_constraints
extract_parasitics -ext_model_file $rcx_rules -for_timing -pairs
set aim {-share 1 -early 1 -stacks 0 -ports 0 -pins 0 -cover 1}

# the flat timing groups: start registers at the top and tile pins; at the
# tile the same pins are its ports
set groups {
    stall in {u_feeder.stall_q*} feed_stall
    first in {u_feeder.first_q*} feed_first
    last in {u_feeder.last_q*} feed_last
    weight in {u_feeder.wgt_q*} {feed_wgt[*]}
    activation in {u_feeder.act_q*} {feed_act[*]}
    reset in {u_rst_sync.stage3_q*} rst_n
    read in {u_drain.read_q*} drain_read
    address in {u_drain.addr_q*} {drain_addr[*]}
    drain out {} {drain_data[*]}
}

proc group_paths {direction starts pins} {
    if {$::level eq "age_top"} {
        set tile_pins [get_pins -quiet u_tile*/$pins]
        if {![llength $tile_pins]} {
            error "coupling groups: no tile pin matches $pins"
        }
        if {$direction eq "in"} {
            set from [get_cells -quiet $starts]
            if {![llength $from]} {
                error "coupling groups: no register matches $starts"
            }
            return [list -from $from -to $tile_pins]
        }
        return [list -from $tile_pins]
    }
    set ports [get_ports -quiet $pins]
    if {![llength $ports]} {
        error "coupling groups: no port matches $pins"
    }
    return [list [expr {$direction eq "in" ? "-from" : "-to"}] $ports]
}

proc end_slacks {arguments} {
    set ends {}
    foreach end [find_timing_paths -path_delay $::side {*}$arguments -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_full_name [$end pin]]
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
            dict set ends $pin $slack
        }
    }
    return $ends
}

set lines {}
lappend lines "coupling change of the flat timing groups at $level, $check at [string toupper $corner], func mode"
lappend lines "database $db_file, extraction with couplings by net pair"
lappend lines "timing: the estimate with every factor but coupling neutral, coupling counted once (without) and twice (with)"
lappend lines [format "%-10s %6s %10s %10s %10s  %s" group ends without with change "end of the largest change"]
foreach {group direction starts pins} $groups {
    set arguments [group_paths $direction $starts $pins]
    foreach factor {1 2} {
        set_signoff_aim -coupling $factor {*}$aim
        set slacks($factor) [end_slacks $arguments]
    }
    if {![dict size $slacks(1)]} {
        error "coupling groups: no $check path in group $group"
    }
    set worst_change {}
    dict for {pin without} $slacks(1) {
        if {![dict exists $slacks(2) $pin]} {
            error "coupling groups: $pin is timed without coupling only"
        }
        set change [expr {[dict get $slacks(2) $pin] - $without}]
        if {$worst_change eq "" || $change < $worst_change} {
            set worst_change $change
            set worst_pin $pin
        }
    }
    set without [tcl::mathfunc::min {*}[dict values $slacks(1)]]
    set with [tcl::mathfunc::min {*}[dict values $slacks(2)]]
    lappend lines [format "%-10s %6d %10.1f %10.1f %10.1f  %s" $group [dict size $slacks(1)] $without $with \
        $worst_change $worst_pin]
}
set_signoff_aim -off

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts "coupling groups $level $corner: [expr {[llength $lines] - 4}] groups"
