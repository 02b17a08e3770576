# procedures of a functional ECO on a routed database: the fan-in cones of
# new and changed registers, as scripts/eco_cone.py writes them, are built into
# the database beside the logic they read

proc eco_dbu {} {
    return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_pin_location {iterm} {
    return [eco_center [$iterm getInst]]
}

proc eco_port_location {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc eco_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Reads the cone file. Returns a dict with registers, cells (name master) and
# pins (instance pin kind args).
proc eco_read_cone {path} {
    set registers {}
    set cells {}
    set pins {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        set words [split $line " "]
        switch -- [lindex $words 0] {
            register { lappend registers [lrange $words 1 2] }
            cell { lappend cells [lrange $words 1 2] }
            pin { lappend pins [lrange $words 1 end] }
            default {
                close $channel
                error "cone file $path: unread line '$line'"
            }
        }
    }
    close $channel
    if {![llength $registers]} {
        error "cone file $path names no register"
    }
    return [dict create registers $registers cells $cells pins $pins]
}

# Nets that carry the same signal as a root net: the root and every net behind
# buffers on it. With leaf_only, only nets that clock a register.
proc eco_equivalent_nets {root leaf_only} {
    set found {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $found [$net getName]]} {
            continue
        }
        dict set found [$net getName] $net
        foreach iterm [eco_loads $net] {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set output [$inst findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    set nets {}
    foreach net [dict values $found] {
        if {$leaf_only} {
            set clocks 0
            foreach iterm [eco_loads $net] {
                if {[[$iterm getMTerm] getName] eq "CLK"
                        && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                    set clocks 1
                    break
                }
            }
            if {!$clocks} {
                continue
            }
        }
        lappend nets $net
    }
    if {![llength $nets]} {
        error "no net carries the signal of [$root getName]"
    }
    return $nets
}

proc eco_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the net among candidates whose nearest pin lies closest to a point
proc eco_nearest_net {nets point} {
    set best ""
    set best_distance 1e30
    foreach net $nets {
        set points {}
        foreach iterm [$net getITerms] {
            lappend points [eco_pin_location $iterm]
        }
        foreach bterm [$net getBTerms] {
            lappend points [eco_port_location $bterm]
        }
        foreach location $points {
            set distance [eco_distance $location $point]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $net
            }
        }
    }
    return $best
}

# the root net of a source named in the cone file
proc eco_source_net {kind words} {
    set block [ord::get_db_block]
    if {$kind eq "port"} {
        set bterm [$block findBTerm [lindex $words 0]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "cone source port [lindex $words 0] is not in the design"
        }
        return [$bterm getNet]
    }
    lassign $words name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "cone source $name is not in the design"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "cone source $name/$pin has no net"
    }
    return [$iterm getNet]
}

# the scan twin of a plain flop
proc eco_scan_master {master} {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        error "register master $master has no scan twin"
    }
    return SDFHx${drive}_ASAP7_75t_$vt
}

# Builds the cones. New registers are created as scan flops, changed ones lose
# their old data input. Returns a dict: new (instances), changed (registers),
# cut (nets that lost a pin), sources (instance pin kind words).
proc eco_build_cone {cone prefix} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set new {}
    set changed {}
    set cut {}
    set sources {}
    set nets {}

    # registers
    foreach item [dict get $cone registers] {
        lassign $item name master
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            # bus brackets in a flat name are escaped, as the netlist reader
            # stores the names of the existing registers
            set scan_master [$db findMaster [eco_scan_master $master]]
            set inst [odb::dbInst_create $block $scan_master [string map {[ \\[ ] \\]} $name]]
            lappend new $inst
        } else {
            lappend changed $inst
        }
    }

    # gates
    foreach item [dict get $cone cells] {
        lassign $item name master
        set lib_master [$db findMaster $master]
        if {$lib_master eq "NULL"} {
            error "no cell $master for $name"
        }
        set inst_name $prefix[string trim $name _]
        if {[$block findInst $inst_name] ne "NULL"} {
            error "instance $inst_name is already in the design"
        }
        lappend new [odb::dbInst_create $block $lib_master $inst_name]
        dict set nets cell:$name $inst_name
    }

    # connections
    foreach item [dict get $cone pins] {
        set words [lassign $item name pin kind]
        if {[dict exists $nets cell:$name]} {
            set inst [$block findInst [dict get $nets cell:$name]]
        } else {
            set inst [$block findInst $name]
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "cell [$inst getName] has no pin $pin"
        }
        set is_changed [expr {[lsearch -exact $changed $inst] >= 0}]
        switch -- $kind {
            output {
                # a changed register keeps its output net
                if {$is_changed} {
                    continue
                }
                set net_name $prefix[string trim [lindex $words 0] _]
            }
            net {
                set net_name $prefix[string trim [lindex $words 0] _]
            }
            source - port {
                if {$is_changed && $pin eq "CLK"} {
                    continue
                }
                lappend sources [list $inst $pin $kind $words]
                continue
            }
            const {
                error "cone pin [$inst getName]/$pin is tied to a constant, which this ECO does not build"
            }
            default {
                error "cone pin [$inst getName]/$pin: unknown kind $kind"
            }
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
        }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $iterm disconnect
            lappend cut $old
        }
        $iterm connect $net
    }
    return [dict create new $new changed $changed cut $cut sources $sources]
}

# Removes the gates that drive nothing any more, from the nets that lost a
# load. Returns the names and masters of the removed cells.
proc eco_sweep {nets} {
    set removed {}
    set queue $nets
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[catch {$net getName}]} {
            continue
        }
        if {[llength [eco_loads $net]] || [llength [$net getBTerms]] || [$net isSpecial]} {
            continue
        }
        set driver [eco_driver $net]
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|fakeram|age_tile)} $master] || [$inst isDoNotTouch]} {
            continue
        }
        set busy 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [eco_loads [$iterm getNet]]]} {
                set busy 1
            }
        }
        if {$busy} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend inputs [$iterm getNet]
            }
        }
        lappend removed [list [$inst getName] $master]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        lappend queue {*}$inputs
    }
    return $removed
}

# A new register goes among the registers of its own module: at the mean of
# its sources there, else at the mean of the module's registers. The module is
# the longest leading part of its name that existing registers share.
proc eco_register_target {inst sources_of registers} {
    set parts [split [$inst getName] .]
    for {set depth [expr {[llength $parts] - 1}]} {$depth > 0} {incr depth -1} {
        set prefix [join [lrange $parts 0 [expr {$depth - 1}]] .].
        set own {}
        foreach location $sources_of {
            lassign $location name point
            if {[string first $prefix $name] == 0} {
                lappend own $point
            }
        }
        if {[llength $own]} {
            return [eco_mean $own]
        }
        set members {}
        dict for {name point} $registers {
            if {[string first $prefix $name] == 0} {
                lappend members $point
            }
        }
        if {[llength $members]} {
            return [eco_mean $members]
        }
    }
    error "no register shares a module with [$inst getName]"
}

# Sets each new register among its own module's registers, and each new gate
# at the mean of the cells and sources it connects to, in rounds, with the
# sources and all registers held where they are. Clock pins take no part.
proc eco_place_targets {new sources rounds} {
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [lsearch -exact $new $inst] < 0} {
            dict set registers [$inst getName] [eco_center $inst]
        }
    }
    set named_sources {}
    set fixed {}
    foreach item $sources {
        lassign $item inst pin kind words
        if {$pin eq "CLK"} {
            continue
        }
        set net [eco_source_net $kind $words]
        if {$kind eq "port"} {
            set location [eco_port_location [lindex [$net getBTerms] 0]]
        } else {
            set location [eco_pin_location [eco_driver $net]]
            dict lappend named_sources [$inst getName] [list [lindex $words 0] $location]
        }
        dict lappend fixed [$inst getName] $location
    }
    set movable {}
    set positions {}
    foreach inst $new {
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            set own {}
            if {[dict exists $named_sources [$inst getName]]} {
                set own [dict get $named_sources [$inst getName]]
            }
            dict set positions [$inst getName] [eco_register_target $inst $own $registers]
        } else {
            dict set movable [$inst getName] $inst
        }
    }

    # start every new gate at its sources, else at the middle of the others
    set all {}
    foreach inst $new {
        set name [$inst getName]
        if {![dict exists $movable $name]} {
            lappend all [dict get $positions $name]
        } elseif {[dict exists $fixed $name]} {
            dict set positions $name [eco_mean [dict get $fixed $name]]
            lappend all {*}[dict get $fixed $name]
        }
    }
    set middle [eco_mean $all]
    foreach inst $new {
        if {![dict exists $positions [$inst getName]]} {
            dict set positions [$inst getName] $middle
        }
    }

    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $new {
            set name [$inst getName]
            if {![dict exists $movable $name]} {
                continue
            }
            set points {}
            if {[dict exists $fixed $name]} {
                lappend points {*}[dict get $fixed $name]
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] eq "CLK"} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    set other_name [$other_inst getName]
                    if {$other_name eq $name} {
                        continue
                    }
                    if {[dict exists $positions $other_name]} {
                        lappend points [dict get $positions $other_name]
                    } else {
                        lappend points [eco_center $other_inst]
                    }
                }
            }
            if {[llength $points]} {
                dict set positions $name [eco_mean $points]
            }
        }
    }

    foreach inst $new {
        lassign [dict get $positions [$inst getName]] x y
        set master [$inst getMaster]
        $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
        $inst setPlacementStatus PLACED
    }
    return $positions
}

proc eco_mean {points} {
    if {![llength $points]} {
        error "no points to average"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Joins each source pin to the net of its signal nearest to the pin's cell:
# the source's own net or one behind its buffers, and for a clock a leaf net of
# the tree. Returns the data nets and the clock nets that gained a pin.
proc eco_join_sources {sources} {
    set data {}
    set clocks {}
    foreach item $sources {
        lassign $item inst pin kind words
        set root [eco_source_net $kind $words]
        set candidates [eco_equivalent_nets $root [expr {$pin eq "CLK"}]]
        set net [eco_nearest_net $candidates [eco_center $inst]]
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
        if {$pin eq "CLK"} {
            lappend clocks $net
        } else {
            lappend data $net
        }
    }
    return [list $data $clocks]
}

# Each cell that is not new or repaired is held while the new ones are
# legalized, so no placed cell moves.
proc eco_legalize {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
                && [dict get $before $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# the clock port behind a register's clock pin
proc eco_clock_port {inst} {
    return [clock_source_port [[$inst findITerm CLK] getNet]]
}

# Walks a chain back from a scan flop to its scan input port, through the
# buffers and inverters that repair put on it, and forward to its scan output.
# Returns the number of flops on the chain.
proc eco_chain_length {inst} {
    set count 1
    set net [[$inst findITerm SI] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [eco_driver $net]
        if {$driver eq ""} {
            error "scan input of [$inst getName] has no driver"
        }
        set cell [$driver getInst]
        if {[string match SDFH* [[$cell getMaster] getName]]} {
            incr count
            set net [[$cell findITerm SI] getNet]
        } else {
            set input ""
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal]} {
                    set input $iterm
                    break
                }
            }
            if {$input eq ""} {
                error "scan path into [$inst getName] runs through [$cell getName], which has no input"
            }
            set net [$input getNet]
        }
    }
    set current $inst
    while 1 {
        set net [[$current findITerm QN] getNet]
        set next ""
        set queue [list $net]
        set seen {}
        while {[llength $queue] && $next eq ""} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            if {[llength [$net getBTerms]]} {
                break
            }
            foreach iterm [eco_loads $net] {
                set cell [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set next $cell
                    break
                }
                if {[regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
                    lappend queue [[$cell findITerm Y] getNet]
                }
            }
        }
        if {$next eq ""} {
            break
        }
        incr count
        set current $next
    }
    return $count
}

# Puts each new scan flop into the chain of its own clock domain whose flop
# lies nearest, just ahead of that flop, and ties its scan enable to the
# nearest net of the enable's tree. Returns {flop chain_flop length net}
# items, where net is the one that now also feeds the new flop.
proc eco_stitch {flops scan_enable_port limit} {
    set block [ord::get_db_block]
    set enable_nets [eco_equivalent_nets [[$block findBTerm $scan_enable_port] getNet] 0]
    set stitched {}
    foreach flop $flops {
        set port [eco_clock_port $flop]
        set location [eco_center $flop]
        set candidates {}
        foreach inst [$block getInsts] {
            if {$inst eq $flop || ![string match SDFH* [[$inst getMaster] getName]]} {
                continue
            }
            if {[lsearch -exact $flops $inst] >= 0} {
                continue
            }
            lappend candidates [list [eco_distance [eco_center $inst] $location] $inst]
        }
        set chosen ""
        foreach item [lsort -real -index 0 $candidates] {
            set inst [lindex $item 1]
            if {[eco_clock_port $inst] ne $port} {
                continue
            }
            set length [eco_chain_length $inst]
            if {$length + 1 > $limit} {
                continue
            }
            set chosen $inst
            break
        }
        if {$chosen eq ""} {
            error "no chain of $port has room for [$flop getName]"
        }
        set scan_in [$chosen findITerm SI]
        set previous [$scan_in getNet]
        $scan_in disconnect
        [$flop findITerm SI] connect $previous
        $scan_in connect [[$flop findITerm QN] getNet]
        [$flop findITerm SE] connect [eco_nearest_net $enable_nets $location]
        lappend stitched [list [$flop getName] [$chosen getName] [expr {$length + 1}] $previous]
    }
    return $stitched
}

# Marks every cell and net that the ECO did not make as dont_touch for the
# repairs, and returns what was marked, so that it can be released.
proc eco_hold_others {new_nets new_insts} {
    set block [ord::get_db_block]
    set free {}
    foreach item [concat $new_nets $new_insts] {
        dict set free $item 1
    }
    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists $free $inst] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $free $net] && ![$net isDoNotTouch] && ![$net isSpecial]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    return $held
}

proc eco_release {held} {
    foreach object $held {
        $object setDoNotTouch 0
    }
}
