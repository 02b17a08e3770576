source [file join [file dirname [info script]] route_settings.tcl]
source [file join $flow_root common eco.tcl]
source [file join $flow_root common functional_eco.tcl]
source [file join $flow_root common spare_eco.tcl]

# The top is laid out from release 1.8's register ring, whose data_next
# toggles on every byte, and this metal-only change makes it take the header
# term as the RTL now does. The OA211 ahead of the register keeps its place:
# A2 moves from data_next to the in_valid_q net on A1, and C from the
# inverted AND of the two to the register's own inverted output, so that
# D = rst & in_valid_q & !data_next. frame_eco_netlist.py makes the same
# change on the synthesized netlist.
open_layout [file join $route_dir cure.odb]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers
set block [ord::get_db_block]
set reports [file join $route_dir reports]
file mkdir $reports
set report [open [file join $reports frame_eco.rpt] w]

# the wires move on the two lowest routing layers, each a mask of the re-spin
set frame_eco_layers M2-M3

proc frame_instance {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "frame eco: [llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc frame_inverter_input {net what} {
    set driver [eco_driver $net]
    if {$driver eq "" || ![string match INV* [[[$driver getInst] getMaster] getName]]} {
        error "frame eco: $what is not driven by an inverter"
    }
    return [[[$driver getInst] findITerm A] getNet]
}

# the gates as release 1.8 has them
set flop [frame_instance {u_cfg.data_next$*}]
set valid [frame_instance {u_cfg.in_valid_q$*}]
set flop_out [[$flop findITerm QN] getNet]
set valid_out [[$valid findITerm QN] getNet]
set driver [eco_driver [[$flop findITerm D] getNet]]
if {$driver eq "" || ![string match OA211* [[[$driver getInst] getMaster] getName]]} {
    error "frame eco: the D input of [$flop getName] is not driven by an OA211"
}
set gate [$driver getInst]
set a1 [[$gate findITerm A1] getNet]
set a2 [[$gate findITerm A2] getNet]
set c [[$gate findITerm C] getNet]
if {[frame_inverter_input $a1 A1] ne $valid_out} {
    error "frame eco: A1 of [$gate getName] is not in_valid_q"
}
if {[frame_inverter_input $a2 A2] ne $flop_out} {
    error "frame eco: A2 of [$gate getName] is not data_next"
}
set both [eco_driver [frame_inverter_input $c C]]
if {$both eq "" || ![string match AND2* [[[$both getInst] getMaster] getName]]
        || [lsort [list [[[$both getInst] findITerm A] getNet] [[[$both getInst] findITerm B] getNet]]]
           ne [lsort [list $a1 $a2]]} {
    error "frame eco: C of [$gate getName] is not the inverted AND of A1 and A2"
}

# rewire
set snapshot [spare_snapshot]
global_route -start_incremental
puts $report "gate [$gate getName] [[$gate getMaster] getName] before register [$flop getName]"
puts $report "A2 [$a2 getName] -> [$a1 getName]"
puts $report "C [$c getName] -> [$flop_out getName]"
spare_connect [$gate findITerm A2] $a1
spare_connect [$gate findITerm C] $flop_out

lassign [spare_compare $snapshot $report] changes touched
if {$changes} {
    close $report
    error "the ECO changed $changes cells, see [file join $reports frame_eco.rpt]"
}
puts $report "cells added 0, removed 0, resized 0, moved 0"
puts $report "nets with changed pins [llength $touched]: [lsort $touched]"
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
limit_net_layers [get_nets $touched] $frame_eco_layers
global_route -end_incremental

# incremental route
set drc_report [file join $reports frame_eco_drc.rpt]
detailed_route -or_seed $router_seed -output_drc $drc_report {*}[tool_options DRT_OPTIONS]
set channel [open $drc_report]
set violations [regexp -all {violation type} [read $channel]]
close $channel
puts $report "router violations $violations"
if {$violations} {
    close $report
    error "the ECO route left $violations violations, see $drc_report"
}
set faults [count_wiring_faults]
puts $report "wiring faults $faults"
if {$faults} {
    close $report
    error "the ECO route left $faults wiring faults"
}
close $report

set channel [open [file join $reports frame_eco.rpt]]
puts [read $channel]
close $channel
save_layout frame_eco
