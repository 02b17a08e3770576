# Each island is a name, a centre x and y in microns, and a list of masters
# and counts. An island whose centre lies in a region joins that region's
# group, because detailed_placement keeps every other cell out of a region.
proc insert_spares {islands} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set tie_masters {low TIELOx1_ASAP7_75t_R high TIEHIx1_ASAP7_75t_R}
    set tie_pins {low L high H}

    # An input is tied to the value that does not control its gate, so that
    # an ECO can use a gate with fewer inputs by moving only the pins it needs.
    # Every other input, a flop's clock too, is tied low.
    set high_inputs {NAND2* {A B} OAI21* {B} OA22* {B1}}

    set total 0
    foreach island $islands {
        lassign $island name x y mix

        # spares
        set cells {}
        set index 0
        foreach {master_name count} $mix {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spare island $name: no master $master_name"
            }
            for {set copy 0} {$copy < $count} {incr copy} {
                lappend cells [spare_instance $block $master spare_${name}_$index]
                incr index
            }
        }

        # ties
        set levels {}
        foreach inst $cells {
            set high {}
            foreach {pattern pins} $high_inputs {
                if {[string match $pattern [[$inst getMaster] getName]]} {
                    set high $pins
                }
            }
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                dict lappend levels [expr {[$mterm getName] in $high ? "high" : "low"}] $iterm
            }
        }
        set ties {}
        set nets {}
        dict for {level iterms} $levels {
            set tie [spare_instance $block [$db findMaster [dict get $tie_masters $level]] spare_${name}_tie_$level]
            set net [odb::dbNet_create $block spare_${name}_$level]
            if {$net eq "NULL"} {
                error "spare island $name: net spare_${name}_$level is already in the design"
            }
            [$tie findITerm [dict get $tie_pins $level]] connect $net
            foreach iterm $iterms {
                $iterm connect $net
            }
            lappend ties $tie
            lappend nets $net
        }

        foreach object [concat $cells $ties $nets] {
            $object setDoNotTouch 1
        }
        spare_pack [concat $ties $cells] [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        set region [spare_join_region [concat $ties $cells] [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]

        puts [format "spare island %s: %d cells and %d ties around (%.3f, %.3f) um%s" \
            $name [llength $cells] [llength $ties] $x $y [expr {$region eq "" ? "" : " in region $region"}]]
        incr total [llength $cells]
    }
    puts "spare cells inserted: $total in [llength $islands] islands"
    return $total
}

proc spare_instance {block master name} {
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "instance $name is already in the design"
    }
    return $inst
}

# Packs cells into rows of about equal length, as many rows as make the
# island roughly square, centred on a point in database units.
proc spare_pack {cells x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row_orient {}
    foreach row [$block getRows] {
        dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
    }
    set first_row [lindex [$block getRows] 0]
    set site_width [[$first_row getSite] getWidth]
    set row_height [[$first_row getSite] getHeight]
    lassign [$first_row getOrigin] origin_x origin_y
    set row_bottoms [lsort -integer [dict keys $row_orient]]

    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set rows [expr {max(1, round(sqrt(double($width) / $row_height)))}]
    set length [expr {double($width) / $rows}]

    set low_row [expr {round(double($y - $origin_y) / $row_height - $rows / 2.0)}]
    set low_row [expr {max(0, min($low_row, [llength $row_bottoms] - $rows))}]
    set left [expr {$x - round($length / 2)}]
    set left [expr {max([$core xMin], min($left, [$core xMax] - round($length)))}]
    set left [expr {$origin_x + (($left - $origin_x) / $site_width) * $site_width}]

    set row $low_row
    set cursor $left
    foreach inst $cells {
        set cell_width [[$inst getMaster] getWidth]
        if {$cursor > $left && $cursor + $cell_width - $left > $length && $row < $low_row + $rows - 1} {
            incr row
            set cursor $left
        }
        set bottom [lindex $row_bottoms $row]
        $inst setOrient [dict get $row_orient $bottom]
        $inst setLocation $cursor $bottom
        $inst setPlacementStatus PLACED
        incr cursor $cell_width
    }
}

proc spare_join_region {cells x y} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
                continue
            }
            set group [lindex [$region getGroups] 0]
            if {$group eq ""} {
                error "region [$region getName] holds a spare island but has no group"
            }
            foreach inst $cells {
                $group addInst $inst
            }
            return [$region getName]
        }
    }
    return ""
}

# centre in microns of the placed standard cells whose names begin with a
# unit's instance name
proc unit_centroid {unit} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach cell [get_cells -quiet $unit.*] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {!$count} {
        error "no placed cell of $unit"
    }
    list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]
}
