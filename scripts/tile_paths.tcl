source [file join [file dirname [info script]] .. flow common platform.tcl]

proc required {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "$variable is not set"
    }
    return $::env($variable)
}

set corner [required TILE_CORNER]
set def_file [required TILE_DEF]
set spef [required TILE_SPEF]
set sdc_file [required TILE_SDC]
set liberty_copies [required TILE_LIBERTY_COPIES]
set prefix [required TILE_OUT]

foreach file [list $def_file $spef $sdc_file] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

# the files of a folder tree, by name
proc files_below {folder} {
    set found {}
    foreach path [glob -nocomplain -directory $folder *] {
        if {[file isdirectory $path]} {
            set found [dict merge $found [files_below $path]]
        } else {
            dict set found [file tail $path] $path
        }
    }
    return $found
}

# libraries
# The stock sequential libraries give the clock gate's CLK to GCLK arc a when
# condition on ENA and SE, under which the shift mode's case analysis leaves
# every gated register unclocked. Sign-off times with copies that drop it, so
# those copies are read from its output, and a missing one stops the run.
set copies [files_below $liberty_copies]
set sequential 0
suppress_message STA 1212
foreach file [cell_libraries $corner] {
    set name [file tail $file]
    if {[string match *_SEQ_* $name]} {
        # sign-off copies no SLVT library, and the check of timing models below
        # stops on any cell left without one
        if {[string match *_SLVT_* $name]} {
            continue
        }
        if {![dict exists $copies $name]} {
            error "no copy of $name under $liberty_copies"
        }
        set file [dict get $copies $name]
        incr sequential
    }
    read_liberty $file
}
if {$sequential == 0} {
    error "no sequential library for corner $corner"
}

# signed-off layout
read_lef $tech_lef
foreach file $cell_lefs {
    read_lef $file
}
read_def $def_file

set masters {}
foreach cell [get_cells *] {
    dict set masters [get_property $cell ref_name] 1
}
foreach master [dict keys $masters] {
    if {![llength [get_lib_cells -quiet */$master]] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        error "no timing model for $master"
    }
}

read_spef $spef
set listing $prefix.unannotated
report_parasitic_annotation -report_unannotated > $listing
set channel [open $listing]
set missing {}
foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > 1} {
        lappend missing $name
    }
}
close $channel
if {[llength $missing]} {
    error "[llength $missing] connected drivers have no parasitics, [lrange $missing 0 4] and others in $listing"
}

# mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_cmd_units -time ps
puts "tile paths: $corner [file rootname [file tail $sdc_file]] worst setup [worst_slack -max] ps, worst hold [worst_slack -min] ps"

proc number {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return none
    }
    return [format %.3f $value]
}

# setup and hold slack of every output pin
set table [open $prefix.pins.tsv w]
puts $table "instance\tpin\tsetup_ps\thold_ps"
foreach cell [get_cells *] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
            continue
        }
        puts $table [join [list [get_full_name $cell] [get_property $pin lib_pin_name] \
            [number [get_property $pin slack_max]] [number [get_property $pin slack_min]]] \t]
    }
}
close $table

# clock arrival and hold slack at every register
proc register_facts {} {
    set found {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        set slacks {}
        foreach input {D SI} {
            set data [get_pins -quiet $cell/$input]
            lappend slacks [expr {$data eq "" ? "none" : [number [get_property $data slack_min]]}]
        }
        dict set found [get_full_name $pin] [list [number [get_property $pin arrival_min_rise]] \
            [number [get_property $pin arrival_max_rise]] {*}$slacks]
    }
    return $found
}
set registers [register_facts]

# worst hold path through each hold cell
set holds [lsort [lmap cell [get_cells -quiet hold*] { get_full_name $cell }]]
if {![llength $holds]} {
    error "the layout has no hold cells"
}

proc hold_path {cell} {
    set paths [find_timing_paths -through [get_pins $cell/Y] -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return [list none none none none none none]
    }
    set path [lindex $paths 0]
    set points [get_property $path points]
    set arrivals {}
    foreach point $points {
        dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    set delay none
    if {[dict exists $arrivals $cell/A] && [dict exists $arrivals $cell/Y]} {
        set delay [expr {[dict get $arrivals $cell/Y] - [dict get $arrivals $cell/A]}]
    }
    set launch [get_property [lindex $points 0] arrival]
    set capture [expr {[$path target_clk_delay] * 1e12}]
    list [number [get_property $path slack]] [number $delay] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [number $launch] [number $capture]
}

set found {}
foreach cell $holds {
    dict set found $cell [hold_path $cell]
}

# the same paths with the delay of every hold cell taken out
# The cells stay in place with their pins and wires, so the figure is the
# slack the path would have with the cells replaced by ideal wires.
foreach cell $holds {
    set_assigned_delay -cell -from [get_pins $cell/A] -to [get_pins $cell/Y] 0
}
set table [open $prefix.hold.tsv w]
puts $table "instance\tslack_ps\tdelay_ps\tstart\tend\tlaunch_ps\tcapture_ps\tbare_slack_ps\tbare_start\tbare_end"
foreach cell $holds {
    lassign [hold_path $cell] slack - start end
    puts $table [join [concat [list $cell] [dict get $found $cell] [list $slack $start $end]] \t]
}
close $table
set bare_registers [register_facts]
set table [open $prefix.registers.tsv w]
puts $table "pin\tearly_ps\tlate_ps\td_hold_ps\tsi_hold_ps\td_bare_ps\tsi_bare_ps"
dict for {pin facts} $registers {
    puts $table [join [list $pin {*}$facts {*}[lrange [dict get $bare_registers $pin] 2 3]] \t]
}
close $table
puts "tile paths: [llength $holds] hold cells, worst hold without their delay [worst_slack -min] ps, tables $prefix.*.tsv"
