source [file join [file dirname [info script]] route_settings.tcl]
source [file join $flow_root common eco.tcl]
source [file join $flow_root common scan.tcl]
source [file join $flow_root common functional_eco.tcl]

# the routed release to change, and where the changed one goes
set start_dir [input_file ECO_START_DIR build/age_top/route]
set cone_file [input_file ECO_CONE [file join $route_dir cone.txt]]
set eco_prefix eco_

open_layout [file join $start_dir final.odb]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers
set block [ord::get_db_block]

# timing of the start, from its own extraction
set reports [file join $route_dir reports]
file mkdir $reports
set report [open [file join $reports functional_eco.rpt] w]
read_spef [file join $start_dir final.spef]
eco_figures before $report

# The start is filled. Filler cells and metal fill come out here and go back
# in at the finish, around the new cells and wires.
remove_fillers
set fills 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr fills
}
puts $report "fill shapes removed $fills"

set instances [eco_instances]
set nets [eco_nets]
set locations [eco_locations]
global_route -start_incremental

# new logic
set cone [eco_read_cone $cone_file]
set built [eco_build_cone $cone $eco_prefix]
set new [dict get $built new]
set changed [dict get $built changed]
puts $report "registers changed [llength $changed]: [lmap inst $changed { $inst getName }]"
set removed [eco_sweep [dict get $built cut]]
puts $report "dead cells removed [llength $removed]"

# the crossing of the new flags is constrained by name, so the constraints are
# read again now that their registers exist
read_constraints

# placement beside fan-in and fan-out, then the sources' nearest nets
eco_place_targets $new [dict get $built sources] 20
lassign [eco_join_sources [dict get $built sources]] joined joined_clocks
eco_legalize $instances

# scan
set flops [lmap inst $new { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set scan_nets {}
foreach item [eco_stitch $flops $scan_enable_port $scan_chain_limit] {
    lassign $item flop ahead length net
    puts $report "scan $flop ahead of $ahead, chain of $length"
    lappend scan_nets $net
}

# Repair touches only the new cells, the nets that they drive and the data
# nets that gained a pin, so that the rest of the routed design, its clock
# tree included, keeps its timing as signed off.
set new_nets [concat $joined $scan_nets]
foreach inst $new {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend new_nets [$iterm getNet]
        }
    }
}
estimate_parasitics -placement
set held [eco_hold_others $new_nets $new]
report_checks -path_delay max -fields {fanout cap slew} -digits 1 > [file join $reports functional_eco_setup.rpt]
report_checks -path_delay min -fields {fanout cap slew} -digits 1 > [file join $reports functional_eco_hold.rpt]
eco_repair func $report
read_sdc $shift_sdc_file
eco_repair shift $report
read_constraints
eco_release $held
eco_legalize $instances

# incremental route
set changes [eco_changes $instances $report]
set touched [eco_touched_nets $instances $nets [eco_moved_since $locations]]
foreach net [concat $joined $joined_clocks $scan_nets [dict get $built cut]] {
    if {![catch {$net getName}]} {
        lappend touched $net
    }
}
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts $report "nets rerouted [llength $touched]"

set drc_report [file join $reports functional_eco_drc.rpt]
detailed_route -or_seed $router_seed -output_drc $drc_report {*}[tool_options DRT_OPTIONS]
set channel [open $drc_report]
set violations [regexp -all {violation type} [read $channel]]
close $channel
puts $report "router violations $violations"
if {$violations} {
    close $report
    error "the ECO route left $violations violations, see $drc_report"
}

# timing after, from a new extraction
extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $route_dir eco_after.spef]
read_spef [file join $route_dir eco_after.spef]
eco_figures after $report
foreach item $removed {
    puts $report "removed [join $item { }]"
}
close $report

set channel [open [file join $reports functional_eco.rpt]]
puts [read $channel]
close $channel
report_stage eco
save_layout eco
