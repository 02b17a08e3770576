source [file join [file dirname [info script]] .. flow common platform.tcl]

proc required {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "$variable is not set"
    }
    return $::env($variable)
}

proc optional {variable} {
    if {[info exists ::env($variable)]} {
        return $::env($variable)
    }
    return ""
}

# scope: flat (top and tile netlists), tile (the tile alone) or top (the top
# with the tile's timing view)
set scope [required CLASS_SCOPE]
set corner [required CLASS_CORNER]
set sdc_file [required CLASS_SDC]
set report_file [required CLASS_REPORT]
set near_ps [required CLASS_NEAR_PS]
set top_netlist [optional CLASS_TOP_NETLIST]
set tile_netlist [optional CLASS_TILE_NETLIST]
set tile_liberty [optional CLASS_TILE_LIBERTY]
set top_spef [optional CLASS_TOP_SPEF]
set tile_spef [optional CLASS_TILE_SPEF]
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

switch $scope {
    flat { set needed [list $top_netlist $tile_netlist $top_spef $tile_spef] }
    tile { set needed [list $tile_netlist $tile_spef] }
    top { set needed [list $top_netlist $tile_liberty $top_spef] }
    default { error "CLASS_SCOPE must be flat, tile or top, not $scope" }
}
foreach file [concat $needed [list $sdc_file]] {
    if {$file eq "" || ![file readable $file]} {
        error "cannot read '$file', which scope $scope needs"
    }
}

# libraries, netlists and parasitics
foreach file [cell_libraries $corner] {
    read_liberty $file
}
read_liberty $sram_lib
if {$scope eq "top"} {
    read_liberty $tile_liberty
}
if {$scope ne "top"} {
    read_verilog $tile_netlist
}
if {$scope ne "tile"} {
    read_verilog $top_netlist
    link_design age_top
} else {
    link_design age_tile
}
if {$scope ne "tile"} {
    read_spef $top_spef
}
if {$scope eq "flat"} {
    foreach tile $tiles {
        read_spef -path $tile $tile_spef
    }
} elseif {$scope eq "tile"} {
    read_spef $tile_spef
}
# the constraints as after the tree, so that port delays count from the mean
# clock arrival at the registers
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# the tile's cells under each copy, or the tile's own at its scope
proc tile_cells {pattern} {
    if {$::scope eq "tile"} {
        return [get_cells -quiet $pattern]
    }
    if {$::scope eq "top"} {
        return {}
    }
    set found {}
    foreach tile $::tiles {
        lappend found {*}[get_cells -quiet $tile/$pattern]
    }
    return $found
}

proc tile_pins {pattern} {
    if {$::scope eq "tile"} {
        return [get_pins -quiet $pattern]
    }
    if {$::scope eq "top"} {
        return {}
    }
    set found {}
    foreach tile $::tiles {
        lappend found {*}[get_pins -quiet $tile/$pattern]
    }
    return $found
}

# a tile input pin as seen from the top: a hierarchical pin in the flat
# design, a pin of the timing view at the top
proc tile_ports {pattern} {
    if {$::scope eq "tile"} {
        return {}
    }
    set found {}
    foreach tile $::tiles {
        lappend found {*}[get_pins -quiet $tile/$pattern]
    }
    return $found
}

proc top_cells {pattern} {
    if {$::scope eq "tile"} {
        return {}
    }
    return [get_cells -quiet $pattern]
}

proc top_pins {pattern} {
    if {$::scope eq "tile"} {
        return {}
    }
    return [get_pins -quiet $pattern]
}

proc top_ports {pattern} {
    if {$::scope eq "tile"} {
        return {}
    }
    return [get_ports -quiet $pattern]
}

# classes: name, level, and the -from, -through and -to of its search
# Each list is evaluated at its scope; a class whose lists are empty there is
# left out, and one that finds no path is reported as such.
set classes {
    operand_to_product tile {[tile_cells {input_act* input_wgt*}]} {} {[tile_cells products*]}
    product_to_accum_low tile {[tile_cells {products* product_first*}]} {} {[tile_cells *accum_low*]}
    product_to_accum_high tile {[tile_cells {products* product_first*}]} {} {[tile_cells *accum_high*]}
    accum_to_accum tile {[tile_cells *accum_*]} {} {[tile_cells *accum_*]}
    high_half_gates tile {} {} {[tile_pins *u_high_gate.u_icg/ENA]}
    stage_gates tile {} {} {[tile_pins {u_input_gate.u_icg/ENA u_product_gate.u_icg/ENA u_accum_gate.u_icg/ENA u_drain_gate.u_icg/ENA g_shadow.u_shadow_gate.u_icg/ENA}]}
    shadow_bank tile {} {} {[tile_cells g_shadow.shadow*]}
    drain_select tile {} {} {[tile_cells drain_data*]}
    stall_to_tiles top {[top_cells u_feeder.stall_q*]} {[tile_ports feed_stall]} {}
    weight_to_tiles top {[top_cells u_feeder.wgt_q*]} {[tile_ports feed_wgt*]} {}
    activation_to_tiles top {[top_cells u_feeder.act_q*]} {[tile_ports feed_act*]} {}
    first_last_to_tiles top {[top_cells {u_feeder.first_q* u_feeder.last_q*}]} {[tile_ports {feed_first feed_last}]} {}
    drain_control_to_tiles top {[top_cells {u_drain.read_q* u_drain.addr_q*}]} {[tile_ports {drain_read drain_addr*}]} {}
    tiles_to_drain top {} {[tile_ports drain_data*]} {[top_cells u_drain.*]}
    ring_stop_hop top {[top_cells {u_cw_stop.* u_ccw_stop.*}]} {} {[top_cells {u_cw_stop.* u_ccw_stop.*}]}
    buffer_to_ring_stop top {[top_cells {u_cw_buf.* u_ccw_buf.* u_seq.*}]} {} {[top_cells {u_cw_stop.* u_ccw_stop.*}]}
    ring_stop_to_buffer top {[top_cells {u_cw_stop.* u_ccw_stop.*}]} {} {[top_cells {u_cw_buf.* u_ccw_buf.*}]}
    sram_read top {[top_cells *u_ram]} {} {}
    sram_inputs top {} {} {[top_pins *u_ram/*]}
    sequencer top {[top_cells u_seq.*]} {} {[top_cells {u_seq.* u_feeder.* u_drain.*}]}
    top_gates top {} {} {[top_pins *u_icg/ENA]}
    drain_to_result top {[top_cells u_drain.*]} {} {[top_ports {res_valid res_data*}]}
    ring_inputs top {[top_ports {cw_in_valid cw_in_data* cw_out_credit ccw_in_valid ccw_in_data* ccw_out_credit}]} {} {}
    ring_outputs top {} {} {[top_ports {cw_in_credit cw_out_valid cw_out_data* ccw_in_credit ccw_out_valid ccw_out_data*}]}
    core_inputs top {[top_ports {inj_valid inj_data* wgt_valid wgt_data* res_ready}]} {} {}
    core_outputs top {} {} {[top_ports {inj_ready wgt_ready res_valid res_data*}]}
    register_ring_inputs top {[top_ports {cfg_in_valid cfg_in_data*}]} {} {}
    register_ring_outputs top {} {} {[top_ports {cfg_out_valid cfg_out_data*}]}
    scan_enable top {[top_ports scan_en]} {} {}
}

# drive cell Vt from the master's suffix
proc vt_of {master} {
    foreach {suffix vt} {_ASAP7_75t_SL SLVT _ASAP7_75t_L LVT _ASAP7_75t_R RVT} {
        if {[string match *$suffix $master]} {
            return $vt
        }
    }
    return -
}

# the points of a path as read, with nothing that starts a new search, since
# that frees the paths
proc path_points {path} {
    set points {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        # a port of the top has no cell of its own
        set master ""
        if {![get_property $pin is_port]} {
            set master [get_property [get_cells -of_objects $pin] ref_name]
        }
        lappend points [list [get_full_name $pin] [get_property $pin direction] $master [get_property $point arrival]]
    }
    return $points
}

# the clock arrival at the clock pin of a pin's register, late or early
proc clock_arrival {pin_name delay} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        return ""
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
        return ""
    }
    set clock_pins [get_pins -quiet -of_objects $cell -filter "is_clock==1"]
    if {![llength $clock_pins]} {
        return ""
    }
    return [get_property [lindex $clock_pins 0] arrival_${delay}_rise]
}

# a path's stages: each driving pin with its cell, Vt, cell delay and the wire
# delay into the next stage; a register's clock-to-output delay counts from
# the late clock arrival at its clock pin
proc path_stages {points endpoint} {
    set stages {}
    set previous ""
    set cell_total 0.0
    set wire_total 0.0
    set launch ""
    set capture [clock_arrival $endpoint min]
    foreach point $points {
        lassign $point pin direction master arrival
        if {$previous eq ""} {
            if {$direction eq "output"} {
                set launch [clock_arrival $pin max]
            }
            if {$launch ne ""} {
                set delta [expr {$arrival - $launch}]
                set cell_total [expr {$cell_total + $delta}]
                lappend stages [list $pin $master [vt_of $master] $delta]
            }
        } else {
            set delta [expr {$arrival - $previous}]
            if {$direction eq "output"} {
                set cell_total [expr {$cell_total + $delta}]
                lappend stages [list $pin $master [vt_of $master] $delta]
            } else {
                set wire_total [expr {$wire_total + $delta}]
                if {[llength $stages]} {
                    lset stages end [linsert [lindex $stages end] end $delta]
                }
            }
        }
        set previous $arrival
    }
    return [list $stages $cell_total $wire_total $launch $capture]
}

set report [open $report_file w]
puts $report "scope $scope, corner $corner, constraints $sdc_file"
puts $report "near: setup or hold slack below $near_ps ps; endpoints counted once per tile copy"
puts $report ""
puts $report [format "%-24s %-5s %9s %6s %6s %10s %10s  %s" class level endpoints near miss "setup ps" "hold ps" "worst setup endpoint"]

set worst_paths {}
set shown 0
foreach {name level from_list through_list to_list} $classes {
    set from [subst $from_list]
    set through [subst $through_list]
    set to [subst $to_list]
    if {![llength $from] && ![llength $through] && ![llength $to]} {
        continue
    }
    if {($from_list ne "" && ![llength $from]) || ($through_list ne "" && ![llength $through])
        || ($to_list ne "" && ![llength $to])} {
        continue
    }
    # Both modes hold scan_en by case analysis, which leaves its tree untimed.
    # Its class comes last and frees it, so that the tree is timed against the
    # mode's budget for the port.
    if {$name eq "scan_enable"} {
        unset_case_analysis $from
    }
    set search {}
    if {[llength $from]} { lappend search -from $from }
    if {[llength $through]} { lappend search -through $through }
    if {[llength $to]} { lappend search -to $to }

    set result {}
    foreach delay {max min} {
        set paths [find_timing_paths {*}$search -path_delay $delay -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
        set endpoints 0
        set near 0
        set miss 0
        set worst ""
        set worst_endpoint -
        foreach path $paths {
            set slack [get_property $path slack]
            if {$slack eq "INF" || $slack eq ""} {
                continue
            }
            incr endpoints
            if {$slack < $near_ps} { incr near }
            if {$slack < 0} { incr miss }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_endpoint [get_full_name [get_property $path endpoint]]
                if {$delay eq "max"} {
                    set worst_points [path_points $path]
                    set worst_start [get_full_name [get_property $path startpoint]]
                }
            }
        }
        dict set result $delay [list $endpoints $near $miss $worst $worst_endpoint]
        if {$delay eq "max" && $worst ne ""} {
            lappend worst_paths $name $worst_start $worst_endpoint $worst $worst_points
        }
    }
    lassign [dict get $result max] endpoints near_setup miss_setup setup setup_endpoint
    lassign [dict get $result min] hold_endpoints near_hold miss_hold hold hold_endpoint
    if {!$endpoints && !$hold_endpoints} {
        puts $report [format "%-24s %-5s %9s %6s %6s %10s %10s  %s" $name $level 0 - - - - "no timed path"]
        continue
    }
    incr shown
    set setup_shown [expr {$setup eq "" ? "-" : [format %.1f $setup]}]
    set hold_shown [expr {$hold eq "" ? "-" : [format %.1f $hold]}]
    puts $report [format "%-24s %-5s %9d %6d %6d %10s %10s  %s" $name $level $endpoints \
        [expr {$near_setup + $near_hold}] [expr {$miss_setup + $miss_hold}] $setup_shown $hold_shown $setup_endpoint]
}

# the worst setup path of each class, stage by stage
foreach {name start endpoint slack points} $worst_paths {
    lassign [path_stages $points $endpoint] stages cell_total wire_total launch capture
    set latencies ""
    if {$launch ne ""} { append latencies ", launch clock [format %.1f $launch] ps" }
    if {$capture ne ""} { append latencies ", capture clock [format %.1f $capture] ps" }
    puts $report ""
    puts $report "$name: [format %.1f $slack] ps from $start to $endpoint, [llength $stages] stages,\
        cell [format %.1f $cell_total] ps, wire [format %.1f $wire_total] ps$latencies"
    puts $report [format "  %-56s %-26s %-5s %7s %7s" pin cell vt cell wire]
    foreach stage $stages {
        lassign $stage pin master vt cell_delay wire_delay
        if {$wire_delay eq ""} { set wire_delay 0.0 }
        puts $report [format "  %-56s %-26s %-5s %7.1f %7.1f" $pin $master $vt $cell_delay $wire_delay]
    }
}
close $report
if {!$shown} {
    error "no class found a timed path"
}
puts "path classes at $corner ($scope): [expr {[llength $worst_paths] / 5}] classes with setup paths, see $report_file"
