# Replaces every DFFHQN flop by the scan flop of the same drive and Vt, and
# ties its scan enable to the port. The scan flops have only QN, as the plain
# ones do, so D, CLK and QN carry over unchanged.
proc swap_scan_flops {scan_enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm $scan_enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
            continue
        }
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set name [$inst getName]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus $status
        foreach {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SE] connect $scan_enable
        incr swapped
    }
    return $swapped
}

# Follows a clock net back through clock gates and buffers to its port.
proc clock_source_port {net} {
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Cuts an output port loose from the tie cell that drives it in the RTL and
# hangs it on the given net.
proc move_output_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        set ties {}
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                    lappend ties [$iterm getInst]
                }
            } elseif {![$iterm isSpecial]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

# Orders the flops of one chain in a serpentine over strips of the given
# height in database units, starting in the south-east corner.
proc serpentine_order {flops strip} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend keyed [list $inst [expr {int($y / $strip)}] $x]
    }
    set ordered {}
    set strips [lsort -integer -unique [lmap item $keyed { lindex $item 1 }]]
    set eastward 0
    foreach row $strips {
        set members [lsearch -all -inline -index 1 -integer $keyed $row]
        set members [lsort -integer -index 2 [expr {$eastward ? "-increasing" : "-decreasing"}] $members]
        lappend ordered {*}[lmap item $members { lindex $item 0 }]
        set eastward [expr {!$eastward}]
    }
    return $ordered
}

# With by_clock_net set, the flops of one chain are taken one clock net at a
# time, each net's flops in their own serpentine, so that a hop crosses from
# one clock gate's branch to another only where a net's run ends. A crossing
# hop sees the skew between the branches, and hold repair pads it.
proc group_order {flops strip by_clock_net} {
    if {!$by_clock_net} {
        return [serpentine_order $flops $strip]
    }
    set groups {}
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set ordered {}
    foreach net [lsort [dict keys $groups]] {
        lappend ordered {*}[serpentine_order [dict get $groups $net] $strip]
    }
    return $ordered
}

# Stitches the scan flops of each clock domain into that domain's chains,
# cut into bands of equal count from south to north and run as a serpentine
# over strips in each band. chains maps a clock port to its chain numbers.
# Returns {chain clock length} for each chain.
proc stitch_scan_chains {chains scan_in scan_out limit sync_first_stage strip {by_clock_net 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set domains {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [clock_source_port [[$inst findITerm CLK] getNet]]
        dict lappend domains $clock $inst
    }
    foreach clock [dict keys $domains] {
        if {![dict exists $chains $clock]} {
            error "scan flops on clock '$clock', which has no chains"
        }
    }

    set result {}
    dict for {clock indices} $chains {
        set flops {}
        if {[dict exists $domains $clock]} {
            set flops [dict get $domains $clock]
        }
        set count [llength $indices]
        if {[llength $flops] > $count * $limit} {
            error "[llength $flops] flops on $clock exceed $count chains of $limit"
        }
        set flops [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [$inst getLocation] 1] }]]
        set flops [lmap item $flops { lindex $item 0 }]
        set per_chain [expr {([llength $flops] + $count - 1) / $count}]
        foreach chain $indices {
            set members [lrange $flops 0 [expr {$per_chain - 1}]]
            set flops [lrange $flops $per_chain end]
            set members [group_order $members [expr {round($strip * $dbu)}] $by_clock_net]

            # A chain must not end on the first stage of a synchronizer, so
            # the last flop that is not one moves to the end.
            set last [expr {[llength $members] - 1}]
            while {$last >= 0 && [flop_matches [lindex $members $last] $sync_first_stage]} {
                incr last -1
            }
            if {$last < 0 && [llength $members]} {
                error "chain $chain holds only synchronizer first stages"
            }
            if {$last >= 0} {
                set tail [lindex $members $last]
                set members [lreplace $members $last $last]
                lappend members $tail
            }

            set previous [port_net "$scan_in\[$chain\]"]
            foreach inst $members {
                [$inst findITerm SI] connect $previous
                set previous [output_net $inst QN]
            }
            move_output_port "$scan_out\[$chain\]" $previous
            lappend result [list $chain $clock [llength $members]]
        }
    }
    return $result
}

proc flop_matches {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}
