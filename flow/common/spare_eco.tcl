# procedures of a metal-only ECO: a patch netlist of spare masters is
# assigned to the placed spare cells and wired to the routed design, with no
# cell added, moved, resized or removed

# gates of a structural patch: {master name {pin net ...}} each
proc spare_read_patch {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    regsub -all {//[^\n]*} $text {} text
    set gates {}
    foreach {all master name body} [regexp -all -inline {(\w+_ASAP7_75t_\w+)\s+(\w+)\s*\(([^;]*)\)\s*;} $text] {
        set pins {}
        foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]+)\s*\)} $body] {
            lappend pins $pin $net
        }
        lappend gates [list $master $name $pins]
    }
    if {![llength $gates]} {
        error "patch $path holds no gate"
    }
    return $gates
}

# port bindings: port -> {kind words}
proc spare_read_ports {path} {
    set ports {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        set port [lindex $line 0]
        set kind [lindex $line 1]
        if {$kind ni {net output input spare}} {
            close $channel
            error "port binding $path: unread line '$line'"
        }
        dict set ports $port [lrange $line 1 end]
    }
    close $channel
    return $ports
}

# island of a spare cell, from its name spare_ISLAND_INDEX
proc spare_island {inst} {
    if {![regexp {^spare_(.+)_(\d+)$} [$inst getName] -> island index]} {
        error "[$inst getName] is not a spare cell"
    }
    return $island
}

# spare cells whose output drives nothing, by master
proc spare_free_cells {} {
    set free {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_.+_\d+$} [$inst getName]]} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            dict lappend free [[$inst getMaster] getName] $inst
        }
    }
    return $free
}

proc spare_tie_net {island level} {
    set net [[ord::get_db_block] findNet spare_${island}_$level]
    if {$net eq "NULL"} {
        error "spare island $island has no $level tie net"
    }
    return $net
}

# half-perimeter length in dbu of a set of points
proc spare_hpwl {points} {
    if {[llength $points] < 2} {
        return 0
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Assigns each gate to a free spare of its master. Fixed points are the
# locations of the patch nets that the design already has. A first choice
# takes the nearest free spare gate by gate, and swaps and moves then lower
# the summed half-perimeter of the patch nets until none helps. Length on a
# net with a fixed point counts ten times, so that the design's own nets and
# the changed registers' inputs stay short and long wire goes to new nets.
proc spare_assign {gates fixed free} {
    set nets_of {}
    foreach gate $gates {
        lassign $gate master name pins
        foreach {pin net} $pins {
            if {![string match "1'b*" $net]} {
                dict lappend nets_of $name $net
            }
        }
    }
    proc spare_cost {gates nets_of fixed assigned} {
        set points {}
        dict for {net locations} $fixed {
            dict set points $net $locations
        }
        foreach gate $gates {
            set name [lindex $gate 1]
            if {![dict exists $assigned $name]} {
                continue
            }
            set location [eco_center [dict get $assigned $name]]
            foreach net [dict get $nets_of $name] {
                dict lappend points $net $location
            }
        }
        set total 0
        dict for {net locations} $points {
            set weight [expr {[dict exists $fixed $net] ? 10 : 1}]
            incr total [expr {$weight * [spare_hpwl $locations]}]
        }
        return $total
    }

    # A buffer of the patch is a repeater, and stands at its driver.
    set assigned {}
    set repeaters {}
    foreach gate $gates {
        lassign $gate master name pins
        if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
            error "no free spare $master for patch gate $name"
        }
        set best ""
        set best_cost ""
        foreach inst [dict get $free $master] {
            if {[string match BUF* $master]} {
                set source [dict get $pins A]
                if {![dict exists $fixed $source]} {
                    error "patch buffer $name is not driven by a port"
                }
                set cost [eco_distance [eco_center $inst] [lindex [dict get $fixed $source] 0]]
            } else {
                dict set assigned $name $inst
                set cost [spare_cost $gates $nets_of $fixed $assigned]
            }
            if {$best eq "" || $cost < $best_cost} {
                set best $inst
                set best_cost $cost
            }
        }
        dict set assigned $name $best
        if {[string match BUF* $master]} {
            lappend repeaters $name
        }
        dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    }

    set cost [spare_cost $gates $nets_of $fixed $assigned]
    for {set round 0} {$round < 20} {incr round} {
        set improved 0
        foreach gate $gates {
            lassign $gate master name
            if {$name in $repeaters} {
                continue
            }
            set current [dict get $assigned $name]
            foreach inst [dict get $free $master] {
                dict set assigned $name $inst
                set trial [spare_cost $gates $nets_of $fixed $assigned]
                if {$trial < $cost} {
                    dict set free $master [concat [lsearch -all -inline -not -exact [dict get $free $master] $inst] [list $current]]
                    set current $inst
                    set cost $trial
                    set improved 1
                }
                dict set assigned $name $current
            }
            foreach other $gates {
                lassign $other other_master other_name
                if {$other_master ne $master || $other_name eq $name || $other_name in $repeaters} {
                    continue
                }
                set mine [dict get $assigned $name]
                set theirs [dict get $assigned $other_name]
                dict set assigned $name $theirs
                dict set assigned $other_name $mine
                set trial [spare_cost $gates $nets_of $fixed $assigned]
                if {$trial < $cost} {
                    set cost $trial
                    set improved 1
                } else {
                    dict set assigned $name $mine
                    dict set assigned $other_name $theirs
                }
            }
        }
        if {!$improved} {
            break
        }
    }
    return $assigned
}

# Moves a pin of a spare off its tie net onto a net. Spares, their ties and
# tie nets are dont_touch against repair, so each is released for the edit
# and held again after it.
proc spare_connect {iterm net} {
    set held {}
    foreach object [list [$iterm getInst] [$iterm getNet] $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
}

# Every instance with its master and location, and every net with its
# pins, to hold the result against.
proc spare_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

# Cells added, removed, resized or moved since a snapshot, and the nets
# whose pins changed.
proc spare_compare {snapshot channel} {
    lassign $snapshot cells nets
    lassign [spare_snapshot] cells_now nets_now
    set changes 0
    dict for {name item} $cells {
        if {![dict exists $cells_now $name]} {
            puts $channel "cell removed: $name"
            incr changes
        } elseif {[dict get $cells_now $name] ne $item} {
            puts $channel "cell changed: $name [dict get $cells_now $name] was $item"
            incr changes
        }
    }
    dict for {name item} $cells_now {
        if {![dict exists $cells $name]} {
            puts $channel "cell added: $name"
            incr changes
        }
    }
    set touched {}
    dict for {name pins} $nets_now {
        if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
            lappend touched $name
        }
    }
    foreach name [dict keys $nets] {
        if {![dict exists $nets_now $name]} {
            lappend touched $name
        }
    }
    return [list $changes $touched]
}
