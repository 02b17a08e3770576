# Spreads the ports of each group evenly over a stretch of one die edge, from
# and to in microns along it, in the order given and with bus bits ascending,
# leaving one free slot between groups.
proc place_edge_pins {edge layer_name from to groups} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$edge in {left right}} {
        set tracks [$grid getGridY]
        set origin [$die yMin]
    } else {
        set tracks [$grid getGridX]
        set origin [$die xMin]
    }
    set low [expr {$origin + round($from * $dbu)}]
    set high [expr {$origin + round($to * $dbu)}]
    set tracks [lmap track [lsort -integer -unique $tracks] {
        if {$track < $low || $track > $high} continue
        set track
    }]

    set names {}
    foreach group $groups {
        if {[llength $names]} {
            lappend names ""
        }
        foreach pattern $group {
            set ports [get_ports $pattern]
            if {![llength $ports]} {
                error "no port matches $pattern"
            }
            lappend names {*}[lsort -dictionary [lmap port $ports { get_name $port }]]
        }
    }
    set step [expr {double([llength $tracks] - 1) / ([llength $names] - 1)}]
    if {$step < 2} {
        error "[llength $names] pin slots do not fit on $edge edge"
    }

    set index 0
    foreach name $names {
        set along [expr {double([lindex $tracks [expr {round($index * $step)}]]) / $dbu}]
        incr index
        if {$name eq ""} {
            continue
        }
        switch $edge {
            left { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
            right { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
            bottom { set location [list $along [expr {double([$die yMin]) / $dbu}]] }
            top { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
        }
        place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
    }
    return [expr {$index - [llength $groups] + 1}]
}
