# SLVT on named cones
# Each cone is a name and the -from and -to patterns of its paths. Every
# combinational cell on a path of a cone with less setup slack than the margin
# takes its SLVT twin, round after round until no such path is left or the
# share of SLVT cells would pass the limit. Registers and clock gates keep
# their threshold, so the sequential libraries stay those of the rest.
proc slvt_twin {master} {
    set name [$master getName]
    if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin]} {
        return NULL
    }
    return [[ord::get_db] findMaster $twin]
}

proc slvt_share {block} {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $slvt $cells]
}

proc slvt_cone_cells {from to margin} {
    set found {}
    set search {}
    if {$from ne ""} {
        lappend search -from [get_cells $from]
    }
    if {$to ne ""} {
        lappend search -to [get_cells $to]
    }
    set paths [find_timing_paths {*}$search -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $margin]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell ne "" && ![get_property $cell is_sequential]} {
                dict set found [get_full_name $cell] 1
            }
        }
    }
    return [dict keys $found]
}

proc slvt_on_cones {cones margin limit_pct rounds report} {
    set block [ord::get_db_block]
    set swapped 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set candidates {}
        foreach {name from to} $cones {
            foreach cell [slvt_cone_cells $from $to $margin] {
                dict set candidates $cell $name
            }
        }
        lassign [slvt_share $block] slvt cells
        set changed 0
        dict for {cell name} $candidates {
            set inst [$block findInst $cell]
            if {$inst eq "NULL"} {
                continue
            }
            set twin [slvt_twin [$inst getMaster]]
            if {$twin eq "NULL"} {
                continue
            }
            if {100.0 * ($slvt + 1) / $cells > $limit_pct} {
                puts $report "round $round: stopped at the SLVT limit of $limit_pct %"
                set round $rounds
                break
            }
            $inst swapMaster $twin
            incr slvt
            incr changed
        }
        incr swapped $changed
        set worst [get_property [find_timing_paths -path_delay max] slack]
        puts $report [format "round %d: %d cells on paths under %.1f ps, %d to SLVT, then worst setup %.1f ps" \
            $round [dict size $candidates] $margin $changed $worst]
        if {!$changed} {
            break
        }
    }
    lassign [slvt_share $block] slvt cells
    puts $report [format "SLVT cells %d of %d (%.1f %%), %d swapped here" $slvt $cells [expr {100.0 * $slvt / $cells}] $swapped]
    return $swapped
}

# the same at a later stage of the layout, with its own report
proc slvt_stage {stage dir} {
    file mkdir [file join $dir reports]
    set report [open [file join $dir reports slvt_$stage.rpt] w]
    slvt_on_cones $::slvt_cones $::slvt_margin $::slvt_limit_pct $::slvt_rounds $report
    close $report
}
