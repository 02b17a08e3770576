foreach variable {ARRIVALS_LEVEL ARRIVALS_CORNER ARRIVALS_DB ARRIVALS_OUT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "port arrivals: $variable is not set"
    }
}
set level $::env(ARRIVALS_LEVEL)
set corner $::env(ARRIVALS_CORNER)
set db_file $::env(ARRIVALS_DB)
set out_file $::env(ARRIVALS_OUT)
if {$level ni {flat tile} || $corner ni {ss ff}} {
    error "port arrivals: level '$level' or corner '$corner' unknown"
}
file delete $out_file

set script_dir [file dirname [info script]]
source [file join $script_dir .. flow common platform.tcl]
source [file join $script_dir .. flow common layout.tcl]
set constraints [expr {$level eq "flat" ? "constraints/age_top" : "constraints/age_tile"}]
set sdc_files [list func [file join $constraints func.sdc] shift [file join $constraints shift.sdc]]
set libraries [cell_libraries $corner]
if {$level eq "flat"} {
    lappend libraries $sram_lib
}
foreach file [list $db_file $rcx_rules {*}[dict values $sdc_files] {*}$libraries] {
    if {![file isfile $file]} {
        error "port arrivals: $file is missing"
    }
}

foreach file $libraries {
    read_liberty $file
}
if {[file extension $db_file] eq ".def"} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $sram_lef
    read_def $db_file
} else {
    read_db $db_file
}
set ::clock_tree_built 1
read_sdc [dict get $sdc_files func]
source $layer_rc_tcl
extract_parasitics -ext_model_file $rcx_rules -for_timing -pairs

# tile input ports and the nets that carry them, by tile
set ports {}
if {$level eq "flat"} {
    if {![info exists ::env(ARRIVALS_JOINS)] || ![file isfile $::env(ARRIVALS_JOINS)]} {
        error "port arrivals: ARRIVALS_JOINS names no file"
    }
    set channel [open $::env(ARRIVALS_JOINS)]
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] pin net
        if {![regexp {^(u_tile\d+)/(.+)$} $pin -> tile port] || $port eq "clk"} {
            continue
        }
        set flat_net [get_nets -quiet [list $net]]
        if {$flat_net eq ""} {
            error "port arrivals: net $net of $pin is not in the flat layout"
        }
        set drivers [get_pins -quiet -of_objects $flat_net -filter "direction==output"]
        if {[llength [lsearch -all -glob [lmap driver $drivers { get_full_name $driver }] $tile/*]]} {
            continue
        }
        set loads [get_pins -quiet -of_objects $flat_net -filter "direction==input"]
        set loads [lsearch -all -inline -glob [lmap load $loads { get_full_name $load }] $tile/*]
        dict set ports $tile $port $loads
    }
    close $channel
} else {
    foreach port [get_ports -filter "direction==input"] {
        set name [get_full_name $port]
        if {$name eq "clk"} {
            continue
        }
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction==input"]
        dict set ports age_tile $name [lmap load $loads { get_full_name $load }]
    }
}
if {![dict size $ports]} {
    error "port arrivals: no tile input port found"
}

# mean clock arrival at each tile's registers, midway between early and late,
# as the tile's constraints count their port budgets
proc mean_clock {tile} {
    set sum 0.0
    set count 0
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        if {$tile ne "age_tile" && ![string match $tile/* $name]} {
            continue
        }
        if {![string match *DFF* [get_property $cell ref_name]] && ![string match SDF* [get_property $cell ref_name]]} {
            continue
        }
        set pin [get_pins -quiet $name/CLK]
        if {$pin eq ""} {
            continue
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9 || abs($early) > 1e9} {
            continue
        }
        set sum [expr {$sum + ($late + $early) / 2.0}]
        incr count
    }
    if {!$count} {
        error "port arrivals: no register clock arrival in $tile"
    }
    return [list [expr {$sum / $count}] $count]
}

# earliest and latest arrival over the port's loads in its tile
proc window {loads} {
    set early ""
    set late ""
    set early_pin ""
    set late_pin ""
    foreach name $loads {
        set pin [get_pins $name]
        foreach edge {rise fall} {
            set value [get_property $pin arrival_min_$edge]
            if {[string is double -strict $value] && abs($value) < 1e9 && ($early eq "" || $value < $early)} {
                set early $value
                set early_pin $name
            }
            set value [get_property $pin arrival_max_$edge]
            if {[string is double -strict $value] && abs($value) < 1e9 && ($late eq "" || $value > $late)} {
                set late $value
                set late_pin $name
            }
        }
    }
    return [list $early $late $early_pin $late_pin]
}

# the input delays that the tile's constraints give, read back from the port
# arrival and the latency of the reference register
proc input_delays {port mean reference} {
    set early [expr {[get_property $reference arrival_min_rise] - $mean}]
    set late [expr {[get_property $reference arrival_max_rise] - $mean}]
    set delays {}
    foreach side {min max} offset [list $early $late] {
        set value [get_property [get_ports $port] arrival_${side}_rise]
        lappend delays [expr {[string is double -strict $value] && abs($value) < 1e9 ? [format %.2f [expr {$value - $mean - $offset}]] : "-"}]
    }
    return $delays
}

# the start of the latest and the earliest path through a load
proc start_through {name side} {
    set paths [find_timing_paths -through [get_pins $name] -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
        return "-"
    }
    return [get_full_name [[lindex $paths 0] startpoint]]
}

set aim {-share 1 -early 1 -stacks 0 -ports 0 -pins 0 -cover 1}
set rows {}
foreach mode {func shift} {
    read_sdc [dict get $sdc_files $mode]
    foreach {reading factor} {plain 1 estimate 2} {
        set_signoff_aim -coupling $factor {*}$aim
        set latest {}
        set earliest {}
        if {$level eq "tile"} {
            set reference [dict get [lrange [at_mean_arrival clk] 2 end] -reference_pin]
        }
        dict for {tile tile_ports} $ports {
            lassign [mean_clock $tile] mean registers
            dict for {port loads} $tile_ports {
                lassign [window $loads] early late early_pin late_pin
                set delays {- -}
                if {$tile eq "age_tile" && $early ne ""} {
                    set delays [input_delays $port $mean $reference]
                }
                set relative [lmap value [list $early $late] {
                    expr {$value eq "" ? "-" : [format %.2f [expr {$value - $mean}]]}
                }]
                set key [list $mode $reading $port]
                if {$late ne "" && (![dict exists $latest $key] || [lindex $relative 1] > [lindex [dict get $latest $key] 0])} {
                    dict set latest $key [list [lindex $relative 1] [llength $rows] $late_pin]
                }
                if {$early ne "" && (![dict exists $earliest $key] || [lindex $relative 0] < [lindex [dict get $earliest $key] 0])} {
                    dict set earliest $key [list [lindex $relative 0] [llength $rows] $early_pin]
                }
                lappend rows [list $corner $mode $reading $tile $port [llength $loads] {*}$relative {*}$delays \
                    [format %.2f $mean] $registers - -]
            }
        }
        # the estimate's worst path of each port names where the arrival comes from
        if {$reading eq "estimate"} {
            foreach {found side column} [list $latest max 13 $earliest min 12] {
                dict for {key entry} $found {
                    lassign $entry value index pin
                    lset rows $index $column [start_through $pin $side]
                }
            }
        }
    }
}

# The worst register end inside the tiles, timed in func mode in every tile
# with the estimate, without its term for inputs that switch together, and
# with every arrival from the top into the tiles cut, which leaves the tiles'
# inputs without a window.
set ends_rows {}
if {$level eq "flat"} {
    read_sdc [dict get $sdc_files func]
    set_signoff_aim -coupling 2 {*}$aim
    set sides [expr {$corner eq "ss" ? {max min} : {min}}]
    set named {}
    foreach side $sides {
        foreach end [find_timing_paths -path_delay $side -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
            set pin [get_full_name [$end pin]]
            if {[regexp {^u_tile\d+/(.+)$} $pin -> inner]} {
                dict set named $side $inner
                break
            }
        }
    }
    proc tile_end_slack {pin side} {
        set paths [find_timing_paths -to [get_pins $pin] -path_delay $side -group_path_count 1]
        return [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "-"}]
    }
    set slacks {}
    foreach {reading joint} {estimate 1 no_joint 0} {
        set_joint_inputs $joint
        dict for {side inner} $named {
            foreach tile [dict keys $ports] {
                dict set slacks $side $tile $reading [tile_end_slack $tile/$inner $side]
            }
        }
    }
    set_joint_inputs 1
    set drivers {}
    dict for {tile tile_ports} $ports {
        dict for {port loads} $tile_ports {
            foreach load [lrange $loads 0 0] {
                foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $load]] -filter "direction==output"] {
                    if {![string match $tile/* [get_full_name $driver]]} {
                        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
                    }
                }
            }
        }
    }
    set_disable_timing [get_cells [dict keys $drivers]]
    dict for {side inner} $named {
        foreach tile [dict keys $ports] {
            dict set slacks $side $tile cut [tile_end_slack $tile/$inner $side]
            set values [dict get $slacks $side $tile]
            lappend ends_rows [join [list $corner [expr {$side eq "max" ? "setup" : "hold"}] $tile $inner \
                [dict get $values estimate] [dict get $values no_joint] [dict get $values cut] [dict size $drivers]] \t]
        }
    }
    set channel [open [file rootname $out_file]_ends.tsv w]
    puts $channel [join {corner check tile end estimate without_joint_inputs top_arrivals_cut cut_drivers} \t]
    puts $channel [join $ends_rows \n]
    close $channel
}
set_signoff_aim -off

set channel [open $out_file.tmp w]
puts $channel "# written by tools/port_arrivals.tcl from $db_file, [string toupper $corner]; ps from the mean clock arrival at the tile's registers"
puts $channel [join {corner mode reading tile port loads load_min load_max delay_min delay_max clock_mean registers early_start late_start} \t]
foreach row $rows {
    puts $channel [join $row \t]
}
close $channel
file rename -force $out_file.tmp $out_file
puts "port arrivals $level $corner: [llength $rows] rows in $out_file"
