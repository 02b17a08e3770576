source [file join [file dirname [info script]] .. flow common platform.tcl]

proc required {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "$variable is not set"
    }
    return $::env($variable)
}

set def_file [required POWER_DEF]
set spef [required POWER_SPEF]
set ports_sdc [required POWER_PORTS]
set activity [required POWER_ACTIVITY]
set table_file [required POWER_TABLE]

foreach file [list $def_file $spef $ports_sdc $activity] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

# libraries and the signed-off layout at TT, with sign-off's port loads and
# the workload's toggle rates
suppress_message STA 1212
foreach file [cell_libraries tt] {
    read_liberty $file
}
read_lef $tech_lef
foreach file $cell_lefs {
    read_lef $file
}
read_def $def_file
read_spef $spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_sdc
# the activity table is written into sign-off's namespace
namespace eval ::so {}
source $activity

proc instance_power {instance} {
    lrange [sta::instance_power $instance [sta::cmd_scene]] 0 2
}

# every instance as the workload runs
set table [open $table_file w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w\tscan_in_pin_w"
set rows {}
foreach instance [sta::network_leaf_instances] {
    dict set rows [get_full_name $instance] [list [get_property $instance ref_name] {*}[instance_power $instance]]
}

# register internal power with the toggles of some pins taken out
# The duty of each pin stays, so that the when conditions of the Liberty's
# power tables weigh the same. All duties are read before the first change,
# since each read after a change propagates the activities anew. The activity
# file is read again between the passes to restore the rates.
set registers [all_registers -cells]
if {![llength $registers]} {
    error "no registers"
}
set register_pins {}
foreach register $registers {
    foreach pin [get_pins -of_objects $register] {
        lappend register_pins [list $pin [get_property $pin lib_pin_name] [lindex [get_property $pin activity] 1]]
    }
}

proc register_internal {registers register_pins quiet} {
    foreach entry $register_pins {
        lassign $entry pin name duty
        if {$name in $quiet} {
            sta::set_power_pin_activity $pin 0 $duty
        }
    }
    set found {}
    foreach register $registers {
        dict set found [get_full_name $register] [lindex [instance_power $register] 0]
    }
    return $found
}

# the clock pin alone, and everything but the scan input
set data_pins [lsort -unique [lmap entry $register_pins { lindex $entry 1 }]]
set data_pins [lsearch -all -inline -not -exact $data_pins CLK]
set clock_only [register_internal $registers $register_pins $data_pins]
source $activity
set without_scan_in [register_internal $registers $register_pins SI]

dict for {name values} $rows {
    set clock_pin -
    set scan_in -
    if {[dict exists $clock_only $name]} {
        set clock_pin [dict get $clock_only $name]
        set scan_in [expr {[lindex $values 1] - [dict get $without_scan_in $name]}]
    }
    puts $table [join [list [string map {\\ {}} $name] {*}$values $clock_pin $scan_in] \t]
}
close $table
puts "clock power: [dict size $rows] instances, [llength $registers] registers split, table $table_file"
