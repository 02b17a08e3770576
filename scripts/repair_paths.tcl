source [file join [file dirname [info script]] .. flow common platform.tcl]

proc required {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "$variable is not set"
    }
    return $::env($variable)
}

set corner [required REPAIR_CORNER]
set database [required REPAIR_DB]
set spef [required REPAIR_SPEF]
set sdc_file [required REPAIR_SDC]
set table_file [required REPAIR_TABLE]
set macro_libs [expr {[info exists ::env(REPAIR_MACRO_LIBS)] ? $::env(REPAIR_MACRO_LIBS) : ""}]

foreach file [concat [list $database $spef $sdc_file] $macro_libs] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

# libraries and the signed-off layout
# the kit's Liberty files raise one warning for each timing group on an output,
# and the length report one line for each net, which would bury the log
suppress_message STA 1212
suppress_message GRT 239
suppress_message GRT 240
foreach file [cell_libraries $corner] {
    read_liberty $file
}
read_liberty $sram_lib
foreach file $macro_libs {
    read_liberty $file
}
read_db $database

# cells without a timing model cut every path through them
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

# a connected driver left out of the extraction would be timed as an ideal wire
set listing [file rootname $table_file].unannotated
report_parasitic_annotation -report_unannotated > $listing
set channel [open $listing]
set missing {}
foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
        lappend missing $name
    }
}
close $channel
if {[llength $missing]} {
    error "[llength $missing] connected drivers have no parasitics, [lrange $missing 0 4] and others in $listing"
}

# the port budgets count from the mean clock arrival at the port registers,
# which the constraints take only once the tree is built
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_cmd_units -time ps

# routed length of every net
set lengths_file [file rootname $table_file].lengths
report_wire_length -net [get_nets *] -detailed_route -file $lengths_file
set channel [open $lengths_file]
gets $channel header
if {![string match "tool net total_wl*" $header]} {
    error "unexpected header in $lengths_file: $header"
}
set lengths {}
while {[gets $channel line] >= 0} {
    if {![regexp {^\S+: (\S+) (\S+) } $line -> net length] || ![string is double -strict $length]} {
        error "unparsed line in $lengths_file: $line"
    }
    dict set lengths $net $length
}
close $channel

# driven net and worst setup slack of every output pin
set table [open $table_file w]
puts $table "instance\tpin\tnet\tlength_um\tslack_ps"
set rows 0
foreach cell [get_cells *] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} {
            continue
        }
        set db_net [sta::sta_to_db_net $net]
        if {$db_net eq "NULL"} {
            error "no database net for [get_full_name $net]"
        }
        set name [$db_net getName]
        set length [expr {[dict exists $lengths $name] ? [dict get $lengths $name] : "unrouted"}]
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
            set slack none
        }
        puts $table [join [list [get_full_name $cell] [get_property $pin lib_pin_name] $name $length $slack] \t]
        incr rows
    }
}
close $table
puts "repair paths: $rows output pins, worst setup slack [worst_slack -max]"
