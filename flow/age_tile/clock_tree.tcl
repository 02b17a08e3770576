set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no cell $name in the libraries"
    }
    return $master
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no location"
    }
    return [list $iterm $x $y]
}

# Points are {object x y}. Each cut runs across the longer side of the group
# and divides the points in proportion to the groups on either side, so the
# groups come out equal in count and compact.
proc split_points {points groups} {
    if {$groups <= 1 || [llength $points] <= 1} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set first [expr {$groups / 2}]
    set cut [expr {round([llength $points] * $first / double($groups))}]
    return [concat [split_points [lrange $sorted 0 $cut-1] $first] \
        [split_points [lrange $sorted $cut end] [expr {$groups - $first}]]]
}

# largest half perimeter of the groups' bounding boxes
proc max_span {groups} {
    set spans {}
    foreach points $groups {
        set xs [lmap point $points { lindex $point 1 }]
        set ys [lmap point $points { lindex $point 2 }]
        lappend spans [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
    return [tcl::mathfunc::max {*}$spans]
}

proc centre {points} {
    set count [llength $points]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 2 }]] / $count}]
    return [list $x $y]
}

# the cell is centred on the point inside the core, and legalized later
proc place_centred {inst x y} {
    set core [[ord::get_db_block] getCoreArea]
    set master [$inst getMaster]
    set x [expr {min(max(round($x - [$master getWidth] / 2), [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(round($y - [$master getHeight] / 2), [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc clock_buffer {kind master x y input_net} {
    set block [ord::get_db_block]
    set index [incr ::clock_cell_count($kind)]
    set buffer [odb::dbInst_create $block [find_master $master] clkbuf_${kind}_$index]
    place_centred $buffer $x $y
    [$buffer findITerm A] connect $input_net
    set net [odb::dbNet_create $block clknet_${kind}_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend ::clock_tree_cells($kind) $buffer
    return $net
}

# leaf buffers at the centres of clusters of register clock pins
proc clock_leaves {points input_net} {
    set leaves [expr {int(ceil([llength $points] / double($::clock_leaf_registers)))}]
    set centres {}
    foreach group [split_points $points $leaves] {
        lassign [centre $group] x y
        set net [clock_buffer leaf $::clock_leaf_buffer $x $y $input_net]
        foreach point $group {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $net
        }
        lappend centres [list {} $x $y]
    }
    return $centres
}

# clock port, gates and ungated registers
set clock_port [$block findBTerm $clock_port_name]
if {$clock_port eq "NULL"} {
    error "no port $clock_port_name"
}
set clock_net [$clock_port getNet]
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [sta::sta_to_db_inst $cell] 1
}
set gates {}
set ungated {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $registers $inst]} {
        lappend ungated [pin_point $iterm]
    } elseif {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
        lappend gates $inst
    } elseif {[$iterm isInputSignal]} {
        error "$clock_port_name drives [$inst getName], which is neither a register nor a clock gate"
    }
}
array set clock_cell_count {leaf 0 balance 0 tap 0 trunk 0 port 0}
array set clock_tree_cells {leaf {} balance {} tap {} trunk {} port {}}
set clock_clones {}
set single_leaf_clones {}

# clones
# The original gate becomes the first clone of its group. Every clone keeps
# the gate's ENA and SE nets and stands at the centre of its leaf buffers.
foreach gate $gates {
    set gate_net [[output_iterm $gate] getNet]
    set points {}
    foreach iterm [$gate_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![dict exists $registers [$iterm getInst]]} {
            error "[$gate getName] drives [[$iterm getInst] getName], which is no register"
        }
        lappend points [pin_point $iterm]
    }
    $gate setDoNotTouch 0
    set enable_net [[$gate findITerm $clock_gate_enable] getNet]
    set test_net [[$gate findITerm $clock_gate_test] getNet]
    [$gate findITerm $clock_gate_clock] disconnect
    set clones [expr {int(ceil([llength $points] / double($clock_clone_registers)))}]
    while {[max_span [split_points $points $clones]] > $clock_clone_span * $dbu
            && $clones * $clock_leaf_registers < [llength $points]} {
        incr clones
    }
    set index 0
    foreach group [split_points $points $clones] {
        if {$index == 0} {
            set clone $gate
            set net $gate_net
        } else {
            set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone$index]
            [$clone findITerm $clock_gate_enable] connect $enable_net
            [$clone findITerm $clock_gate_test] connect $test_net
            set net [odb::dbNet_create $block clknet_[$gate_net getName]_clone$index]
            $net setSigType CLOCK
            [$clone findITerm $clock_gate_output] connect $net
        }
        set leaves [clock_leaves $group $net]
        lassign [centre $leaves] x y
        place_centred $clone $x $y
        lappend clock_clones $clone
        if {[llength $leaves] == 1} {
            lappend single_leaf_clones $clone
        }
        incr index
    }
}

# balance buffers
# A clone with a single leaf is about 12 ps faster than one with several, and
# an ungated leaf lacks the gate's delay. Each takes its clock through a
# balance buffer of its own, whose size is chosen with the leaf sizes below.
set trunk_sinks {}
foreach clone $clock_clones {
    set clock_pin [$clone findITerm $clock_gate_clock]
    if {$clone in $single_leaf_clones} {
        lassign [pin_point $clock_pin] {} x y
        set balance_net [clock_buffer balance $clock_balance_buffer $x $y $clock_net]
        $clock_pin connect $balance_net
        set clock_pin [[lindex $clock_tree_cells(balance) end] findITerm A]
        $clock_pin disconnect
    }
    lappend trunk_sinks [pin_point $clock_pin]
}
if {[llength $ungated]} {
    lassign [centre $ungated] x y
    set balance_net [clock_buffer balance $clock_balance_buffer $x $y $clock_net]
    clock_leaves $ungated $balance_net
    set balance [lindex $clock_tree_cells(balance) end]
    [$balance findITerm A] disconnect
    lappend trunk_sinks [pin_point [$balance findITerm A]]
}

# trunk
# The port buffer stands beside the pin and drives the trunk buffers, each at
# the centre of its taps. Each tap drives the clones and balance buffers
# nearest it.
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set root_net [clock_buffer port $clock_port_buffer [expr {$port_x - $dbu * $clock_port_buffer_inset}] $port_y $clock_net]
set trunk_nets [list $clock_net $root_net]
set tap_groups [split_points $trunk_sinks $clock_trunk_taps]
set tap_points {}
foreach group $tap_groups {
    lappend tap_points [list $group {*}[centre $group]]
}
foreach taps [split_points $tap_points $clock_trunk_buffers] {
    set trunk_net [clock_buffer trunk $clock_trunk_buffer {*}[centre $taps] $root_net]
    lappend trunk_nets $trunk_net
    foreach tap $taps {
        lassign $tap group x y
        set tap_net [clock_buffer tap $clock_tap_buffer $x $y $trunk_net]
        foreach sink $group {
            [lindex $sink 0] connect $tap_net
        }
        lappend trunk_nets $tap_net
    }
}

# clock rule on the trunk
create_ndr -name $clock_trunk_rule -width *1 -spacing $clock_trunk_spacing
foreach net $trunk_nets {
    assign_ndr -ndr $clock_trunk_rule -net [$net getName]
}

global_connect
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# balance
# Each branch (a clone or an ungated leaf with their balance buffer) is first
# sized for its own fastest arrival, and the slowest of these sets the
# target. Each branch then takes the gate, leaf and balance sizes that bring
# its leaves closest to the target, all its leaves one size, and each leaf is
# then trimmed by one size step at most. Leaves of one size keep the gate's
# load even, where sizing them one by one overloaded the gates.

# the registers' mean late arrival at SS and mean early arrival at FF, the
# latest and the earliest of the corners
proc mean_arrivals {buffer} {
    set late {}
    set early {}
    foreach iterm [[[output_iterm $buffer] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            if {[dict exists $::registers $inst]} {
                set pin [sta::db_to_sta_pin $iterm]
                lappend late [get_property $pin arrival_max_rise]
                lappend early [get_property $pin arrival_min_rise]
            } else {
                lassign [mean_arrivals $inst] inst_late inst_early
                lappend late $inst_late
                lappend early $inst_early
            }
        }
    }
    return [list [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
}

proc loads_of {inst} {
    set loads {}
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

proc set_master {insts name} {
    set master [find_master $name]
    foreach inst $insts {
        $inst swapMaster $master
    }
}

# Choices are {cells sizes} pairs, tried in every combination. The target is
# a late arrival at SS, and the early arrival at FF is held to the target
# times the ratio of the two corners. The result is {error sizes...} for the
# worst leaf's distance from the target at either corner.
proc best_sizes {choices leaves target} {
    if {![llength $choices]} {
        set errors {}
        foreach leaf $leaves {
            lassign [mean_arrivals $leaf] late early
            lappend errors [expr {max(abs($late - $target), abs($early - $target * $::clock_corner_ratio))}]
        }
        return [list [tcl::mathfunc::max {*}$errors]]
    }
    set choices [lassign $choices choice]
    lassign $choice cells sizes
    set best {}
    foreach size $sizes {
        set_master $cells $size
        set result [best_sizes $choices $leaves $target]
        if {$best eq "" || [lindex $result 0] < [lindex $best 0] - 0.2} {
            set best [list [lindex $result 0] $size {*}[lrange $result 1 end]]
        }
    }
    return $best
}

proc balance_branch {choices leaves target} {
    set best [best_sizes $choices $leaves $target]
    foreach choice $choices size [lrange $best 1 end] {
        set_master [lindex $choice 0] $size
    }
    foreach leaf $leaves {
        set index [lsearch -exact $::clock_leaf_sizes [[$leaf getMaster] getName]]
        set steps [lrange $::clock_leaf_sizes [expr {max(0, $index - 1)}] [expr {$index + 1}]]
        set_master $leaf [lindex [best_sizes [list [list $leaf $steps]] [list $leaf] $target] 1]
    }
}

set balance_of {}
foreach buffer $clock_tree_cells(balance) {
    dict set balance_of [lindex [loads_of $buffer] 0] $buffer
}
set branches {}
foreach clone $clock_clones {
    set choices {}
    if {[dict exists $balance_of $clone]} {
        lappend choices [list [dict get $balance_of $clone] $clock_balance_sizes]
    }
    set leaves [loads_of $clone]
    lappend choices [list $clone $clock_gate_sizes] [list $leaves $clock_leaf_sizes]
    lappend branches [list $choices $leaves]
}
foreach buffer $clock_tree_cells(balance) {
    set leaves [loads_of $buffer]
    if {[lindex $leaves 0] in $clock_tree_cells(leaf)} {
        lappend branches [list [list [list $buffer $clock_balance_sizes] [list $leaves $clock_leaf_sizes]] $leaves]
    }
}

# A target of zero finds each branch's fastest sizes.
set clock_corner_ratio 0.0
set fastest [lsort -real [lmap branch $branches { lindex [best_sizes {*}$branch 0] 0 }]]
set target [lindex $fastest [expr {min([llength $fastest] - 1, int([llength $fastest] * $clock_balance_quantile))}]]
set ratios [lsort -real [lmap leaf $clock_tree_cells(leaf) { lassign [mean_arrivals $leaf] late early; expr {$early / $late} }]]
set clock_corner_ratio [lindex $ratios [expr {[llength $ratios] / 2}]]
puts [format "clock branches at their fastest: %.1f to %.1f ps, target %.1f ps at SS and %.1f ps at FF" \
    [lindex $fastest 0] [lindex $fastest end] $target [expr {$target * $clock_corner_ratio}]]
foreach branch $branches {
    balance_branch {*}$branch $target
}
detailed_placement
estimate_parasitics -placement
set arrivals [lsort -real [lmap leaf $clock_tree_cells(leaf) { lindex [mean_arrivals $leaf] 0 }]]

foreach inst [concat $clock_clones {*}[lmap kind {port trunk tap balance leaf} { set clock_tree_cells($kind) }]] {
    $inst setDoNotTouch 1
}
puts [format "clock tree: %d clones, %d leaf buffers, %d trunk buffers, leaves %.1f to %.1f ps" \
    [llength $clock_clones] [llength $clock_tree_cells(leaf)] \
    [expr {[llength $clock_tree_cells(port)] + [llength $clock_tree_cells(trunk)] + [llength $clock_tree_cells(tap)]}] \
    [lindex $arrivals 0] [lindex $arrivals end]]
