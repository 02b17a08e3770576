source [file join [file dirname [info script]] route_settings.tcl]
source [file join $flow_root common eco.tcl]
source [file join $flow_root common scan.tcl]
source [file join $flow_root common functional_eco.tcl]
source [file join $flow_root common spare_eco.tcl]

# the routed release to change, the patch and its ports
set start_dir [input_file ECO_START_DIR build/age_top/route]
set patch_file [input_file ECO_PATCH eco/revision_patch.v]
set ports_file [input_file ECO_PORTS eco/revision_patch.nets]
set flop_master SDFHx1_ASAP7_75t_R
set flop_clock cfg_clk

# The change is wired on the two lowest routing layers, each a mask of the
# re-spin.
set spare_eco_layers M2-M3
set spare_eco_fill_layers {M2 M3}

open_layout [file join $start_dir final.odb]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers
set block [ord::get_db_block]

# timing of the start, from its own extraction
set reports [file join $route_dir reports]
file mkdir $reports
set report [open [file join $reports spare_eco.rpt] w]
read_spef [file join $start_dir final.spef]
eco_figures before $report
set snapshot [spare_snapshot]
global_route -start_incremental

# patch
set gates [spare_read_patch $patch_file]
set ports [spare_read_ports $ports_file]
set inputs {}
set outputs {}
foreach gate $gates {
    lassign $gate master name pins
    set cell_master [[ord::get_db] findMaster $master]
    foreach {pin net} $pins {
        set mterm [$cell_master findMTerm $pin]
        if {$mterm eq "NULL"} {
            error "patch gate $name: $master has no pin $pin"
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
            dict set outputs $net $name
        } else {
            dict lappend inputs $net $name
        }
    }
}
foreach port [dict keys $ports] {
    if {![dict exists $inputs $port] && ![dict exists $outputs $port]} {
        error "port $port of $ports_file is not in the patch"
    }
}

# The new register is the free spare flop nearest the registers whose data
# the patch changes.
set free [spare_free_cells]
set targets {}
dict for {port binding} $ports {
    if {[lindex $binding 0] eq "input"} {
        set inst [$block findInst [lindex $binding 1]]
        if {$inst eq "NULL"} {
            error "port $port: no instance [lindex $binding 1]"
        }
        lappend targets [eco_center $inst]
    }
}
set centre [eco_mean $targets]
set flop ""
foreach inst [dict get $free $flop_master] {
    if {$flop eq "" || [eco_distance [eco_center $inst] $centre] < [eco_distance [eco_center $flop] $centre]} {
        set flop $inst
    }
}
if {$flop eq ""} {
    error "no free spare $flop_master"
}
dict set free $flop_master [lsearch -all -inline -not -exact [dict get $free $flop_master] $flop]

# nets of the ports
set port_nets {}
set fixed {}
set moves {}
dict for {port binding} $ports {
    set words [lassign $binding kind]
    switch -- $kind {
        net {
            set net [$block findNet [lindex $words 0]]
            if {$net eq "NULL"} {
                error "port $port: no net [lindex $words 0]"
            }
        }
        output - input {
            lassign $words inst_name pin
            set iterm [[$block findInst $inst_name] findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "port $port: $inst_name/$pin has no net"
            }
            if {$kind eq "input" && [dict exists $outputs $port]} {
                set net [odb::dbNet_create $block eco_$port]
                lappend moves $iterm $net
                dict set fixed $port [list [eco_center [$iterm getInst]]]
                dict set port_nets $port $net
                continue
            }
            set net [$iterm getNet]
        }
        spare {
            set net [odb::dbNet_create $block eco_$port]
            dict set fixed $port [list [eco_center $flop]]
            dict set port_nets $port $net
            set iterm [$flop findITerm [lindex $words 0]]
            if {$iterm eq "NULL"} {
                error "port $port: the spare flop has no pin [lindex $words 0]"
            }
            spare_connect $iterm $net
            continue
        }
    }
    dict set port_nets $port $net
    if {[eco_driver $net] eq ""} {
        error "port $port: net [$net getName] has no driver"
    }

    # the pin nearest the changed registers of the copy that lies nearest them
    set copy [eco_nearest_net [eco_equivalent_nets $net 0] $centre]
    set nearest ""
    foreach iterm [$copy getITerms] {
        set location [eco_pin_location $iterm]
        if {$nearest eq "" || [eco_distance $location $centre] < [eco_distance $nearest $centre]} {
            set nearest $location
        }
    }
    dict set fixed $port [list $nearest]
}
dict for {port locations} $fixed {
    puts $report [format "port %-22s at (%.2f, %.2f) um" $port \
        {*}[lmap value [lindex $locations 0] { expr {$value / double([eco_dbu])} }]]
}

# gates to spares
set assigned [spare_assign $gates $fixed $free]
puts $report "patch [file tail $patch_file]: [llength $gates] gates"
puts $report [format "flop %-34s %-22s (%.2f, %.2f) um" $flop_master [$flop getName] \
    {*}[lmap value [eco_center $flop] { expr {$value / double([eco_dbu])} }]]
foreach gate $gates {
    lassign $gate master name
    set inst [dict get $assigned $name]
    puts $report [format "gate %-20s %-22s %-22s (%.2f, %.2f) um" $name $master [$inst getName] \
        {*}[lmap value [eco_center $inst] { expr {$value / double([eco_dbu])} }]]
}

# wiring
# A port net that the design already has is taken from the copy, behind
# buffers, whose pins lie nearest the gate.
set made {}
foreach gate $gates {
    lassign $gate master name pins
    set inst [dict get $assigned $name]
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        switch -glob -- $net_name {
            "1'b1" { set net [spare_tie_net [spare_island $inst] high] }
            "1'b0" { set net [spare_tie_net [spare_island $inst] low] }
            default {
                if {[dict exists $port_nets $net_name]} {
                    set net [dict get $port_nets $net_name]
                    if {[lindex [dict get $ports $net_name] 0] in {net output}} {
                        set net [eco_nearest_net [eco_equivalent_nets $net 0] [eco_center $inst]]
                    }
                } elseif {[dict exists $made $net_name]} {
                    set net [dict get $made $net_name]
                } else {
                    set net [odb::dbNet_create $block eco_$net_name]
                    dict set made $net_name $net
                }
            }
        }
        spare_connect $iterm $net
    }
}
foreach {iterm net} $moves {
    spare_connect $iterm $net
}

# clock and scan of the new register
set clock_nets [eco_equivalent_nets [[$block findBTerm $flop_clock] getNet] 1]
set clock_net [eco_nearest_net $clock_nets [eco_center $flop]]
spare_connect [$flop findITerm CLK] $clock_net
puts $report "flop clock [$clock_net getName]"
$flop setDoNotTouch 0
foreach pin {SI SE} {
    set tie [[$flop findITerm $pin] getNet]
    $tie setDoNotTouch 0
    [$flop findITerm $pin] disconnect
    $tie setDoNotTouch 1
}
foreach item [eco_stitch [list $flop] $scan_enable_port $scan_chain_limit] {
    lassign $item name ahead length net
    puts $report "scan $name ahead of $ahead, chain of $length"
}
$flop setDoNotTouch 1
puts $report "flop scan enable [[[$flop findITerm SE] getNet] getName]"

# no cell may differ from the start
lassign [spare_compare $snapshot $report] changes touched
if {$changes} {
    close $report
    error "the ECO changed $changes cells, see [file join $reports spare_eco.rpt]"
}
puts $report "cells added 0, removed 0, resized 0, moved 0"
puts $report "nets with changed pins [llength $touched]: [lsort $touched]"

# spares used and left
set used {}
foreach inst [concat [dict values $assigned] [list $flop]] {
    dict incr used "[spare_island $inst] [[$inst getMaster] getName]"
}
set left {}
dict for {master insts} [spare_free_cells] {
    foreach inst $insts {
        dict incr left "[spare_island $inst] $master"
    }
}
foreach key [lsort [dict keys [dict merge $used $left]]] {
    puts $report [format "spares %-12s %-22s used %d left %d" {*}$key \
        [expr {[dict exists $used $key] ? [dict get $used $key] : 0}] \
        [expr {[dict exists $left $key] ? [dict get $left $key] : 0}]]
}

# Nets that the design already had keep their wires, and the incremental
# global route takes off what led to a pin that left. New nets are held to
# the ECO's layers.
set new_nets {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL"} {
        lappend new_nets [get_nets $name]
    }
}
puts $report "new nets [llength $new_nets]"
limit_net_layers $new_nets $spare_eco_layers

# Fill on the ECO's layers makes way for the new wires and is drawn again at
# the finish. Fill on every other layer stays as it is.
set fills 0
foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] in $spare_eco_fill_layers} {
        odb::dbFill_destroy $fill
        incr fills
    }
}
puts $report "fill shapes removed on $spare_eco_fill_layers: $fills"
global_route -end_incremental

set drc_report [file join $reports spare_eco_drc.rpt]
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

extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $route_dir eco_after.spef]
read_spef [file join $route_dir eco_after.spef]
eco_figures after $report
close $report

set channel [open [file join $reports spare_eco.rpt]]
puts [read $channel]
close $channel
report_stage eco
save_layout eco
