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

# Orders flops into a short path from a given point: nearest neighbour
# first, then 2-opt moves until no reversal shortens it. A QN output drives
# its successor's SI as well as its logic, so a long hop loads a weak driver
# with wire that switching neighbours couple into.
proc hop_distance {a b} {
    expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

proc short_order {flops x y} {
    set left [lmap inst $flops { list $inst {*}[$inst getLocation] }]
    set path [list [list {} $x $y]]
    while {[llength $left]} {
        set here [lindex $path end]
        set best 0
        set best_distance [hop_distance $here [lindex $left 0]]
        for {set index 1} {$index < [llength $left]} {incr index} {
            set distance [hop_distance $here [lindex $left $index]]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        lappend path [lindex $left $best]
        set left [lreplace $left $best $best]
    }

    # the start point stays first and the path end stays open
    set count [llength $path]
    for {set pass 0} {$pass < 8} {incr pass} {
        set improved 0
        for {set i 0} {$i < $count - 2} {incr i} {
            set a [lindex $path $i]
            set b [lindex $path [expr {$i + 1}]]
            set ab [hop_distance $a $b]
            for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
                set c [lindex $path $j]
                set gain [expr {$ab - [hop_distance $a $c]}]
                if {$j + 1 < $count} {
                    set d [lindex $path [expr {$j + 1}]]
                    set gain [expr {$gain + [hop_distance $c $d] - [hop_distance $b $d]}]
                }
                if {$gain > 0} {
                    set path [concat [lrange $path 0 $i] [lreverse [lrange $path [expr {$i + 1}] $j]] \
                        [lrange $path [expr {$j + 1}] end]]
                    set b [lindex $path [expr {$i + 1}]]
                    set ab [hop_distance $a $b]
                    set improved 1
                }
            }
        }
        if {!$improved} {
            break
        }
    }
    return [lmap item [lrange $path 1 end] { lindex $item 0 }]
}

# With by_clock_net set, the flops of one chain are taken one clock net at a
# time, so that a hop crosses from one clock gate's branch to another only
# where a net's run ends. A crossing hop sees the skew between the branches,
# and hold repair pads it. The next net is the one with a flop nearest to
# where the chain stands.
proc group_order {flops x y by_clock_net} {
    if {!$by_clock_net} {
        return [short_order $flops $x $y]
    }
    set groups {}
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set ordered {}
    while {[dict size $groups]} {
        set here [list {} $x $y]
        set best {}
        set best_distance {}
        foreach net [lsort [dict keys $groups]] {
            foreach inst [dict get $groups $net] {
                set distance [hop_distance $here [list $inst {*}[$inst getLocation]]]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
        set members [short_order [dict get $groups $best] $x $y]
        dict unset groups $best
        lappend ordered {*}$members
        lassign [[lindex $members end] getLocation] x y
    }
    return $ordered
}

# Stitches the scan flops of each clock domain into that domain's chains,
# cut into bands of equal count from south to north. Each band is run as a
# short path, or with order {serpentine STRIP} as a serpentine over strips
# STRIP um high. chains maps a clock port to its chain numbers. Returns
# {chain clock length} for each chain.
proc stitch_scan_chains {chains scan_in scan_out limit sync_first_stage order {by_clock_net 0}} {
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
        set start_x [[$block getCoreArea] xMax]
        foreach chain $indices {
            set members [lrange $flops 0 [expr {$per_chain - 1}]]
            set flops [lrange $flops $per_chain end]
            if {[lindex $order 0] eq "serpentine"} {
                set members [serpentine_order $members [expr {round([lindex $order 1] * $dbu)}]]
            } else {
                # the chain starts at the east edge, level with its band's southmost flop
                set start_y [tcl::mathfunc::min {*}[lmap inst $members { lindex [$inst getLocation] 1 }]]
                set members [group_order $members $start_x $start_y $by_clock_net]
            }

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
