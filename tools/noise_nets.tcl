foreach variable {NOISE_LEVEL NOISE_CORNER NOISE_DIR} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "noise: $variable is not set"
    }
}
set level $::env(NOISE_LEVEL)
set corner $::env(NOISE_CORNER)
set out_dir $::env(NOISE_DIR)
if {$level ni {age_tile age_top}} {
    error "noise: NOISE_LEVEL is '$level', not age_tile or age_top"
}
if {$corner ni {ss ff}} {
    error "noise: NOISE_CORNER is '$corner', not ss or ff"
}
file delete -force $out_dir
file mkdir $out_dir

source [file join [file dirname [info script]] .. flow $level route_settings.tcl]
set db_file [file join $route_dir final.odb]
set libraries [cell_libraries $corner]
if {[dict exists $macro_libraries $corner]} {
    lappend libraries {*}[dict get $macro_libraries $corner]
}
foreach file [list $db_file $sdc_file $shift_sdc_file $rcx_rules {*}$libraries] {
    if {![file isfile $file]} {
        error "noise: $file is missing"
    }
}

open_layout $db_file $corner
set ::clock_tree_built 1
read_constraints

extract_parasitics -ext_model_file $rcx_rules -for_timing -pairs
with_output_to_variable text { report_net_couplings }
if {![regexp {(\d+) of (\d+) nets have their couplings listed, (\d+) in all} $text -> coupled_nets net_count pairs]
    || $pairs == 0} {
    error "noise: no coupling was extracted: [string trim $text]"
}

# tracing
set buffer_cells {^(BUF|INV|HB|CKBUF|CKINV)}

proc cell_ref {pin} {
    return [get_property [get_cells -of_objects $pin] ref_name]
}

# every net reached from the start nets through buffers and inverters, and
# through clock gates from their clock pin when gates is set
proc follow {start_nets {gates 0}} {
    set seen [dict create]
    set queue $start_nets
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name $net
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set ref [cell_ref $pin]
            set pin_name [get_property $pin name]
            if {![regexp $::buffer_cells $ref] && !($gates && [string match ICG* $ref] && $pin_name eq "CLK")} {
                continue
            }
            foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {$next ne ""} {
                    lappend queue $next
                }
            }
        }
    }
    return $seen
}

proc port_net {name} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
        error "noise: port $name is missing"
    }
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} {
        error "noise: port $name has no net"
    }
    return $net
}

# instance names of an RTL module in the design's sources
proc rtl_instances {module} {
    set names {}
    foreach file [glob -nocomplain rtl/*.v] {
        set channel [open $file]
        set text [read $channel]
        close $channel
        foreach {match name} [regexp -all -inline "\n\\s*$module\\s*(?:#\\s*\\(\[^;\]*?\\)\\s*)?(\\w+)\\s*\\(" $text] {
            lappend names $name
        }
    }
    if {![llength $names]} {
        error "noise: no instance of $module in rtl/"
    }
    return [lsort -unique $names]
}

# flops that came from an instance of the RTL, by the flat names
proc instance_flops {instance} {
    set flops {}
    foreach cell [get_cells -quiet *$instance.*] {
        if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
            lappend flops $cell
        }
    }
    if {![llength $flops]} {
        error "noise: no flop of $instance in the layout"
    }
    return $flops
}

set groups [dict create]
proc add_group {group nets} {
    if {![dict size $nets]} {
        error "noise: the $group group is empty"
    }
    dict set ::groups $group $nets
}

# resets before their synchronizers
if {$level eq "age_top"} {
    set reset_syncs [rtl_instances age_reset_sync]
    set nets [dict create]
    foreach port {rst_n cfg_rst_n} {
        set nets [dict merge $nets [follow [list [port_net $port]]]]
    }
    foreach instance $reset_syncs {
        set flops [instance_flops $instance]
        if {[llength $flops] != 3} {
            error "noise: $instance has [llength $flops] flops, not 3"
        }
        foreach flop $flops {
            set clear [get_pins -of_objects $flop -filter "name == RESETN"]
            if {$clear eq "" || ![dict exists $nets [get_full_name [get_nets -of_objects $clear]]]} {
                error "noise: the clear of [get_full_name $flop] is not reached from rst_n or cfg_rst_n"
            }
        }
    }
    add_group async_reset $nets
}

# resets after their synchronizers: every trace from a synchronizer flop that
# leaves the synchronizer, and at the tile its reset port
set nets [dict create]
if {$level eq "age_top"} {
    foreach instance $reset_syncs {
        foreach flop [instance_flops $instance] {
            set starts [get_nets -quiet -of_objects [get_pins -of_objects $flop -filter "direction == output"]]
            set trace [follow $starts]
            set leaves 0
            dict for {name net} $trace {
                foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                    if {![string match *$instance.* [get_full_name [get_cells -of_objects $pin]]]} {
                        set leaves 1
                    }
                }
            }
            if {$leaves} {
                set nets [dict merge $nets $trace]
            }
        }
    }
} else {
    set nets [follow [list [port_net rst_n]]]
}
add_group sync_reset $nets

add_group scan_en [follow [list [port_net $scan_enable_port]]]

set nets [dict create]
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "name == ENA"] {
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $net
}
add_group gate_enable $nets

if {$level eq "age_top"} {
    set nets [dict create]
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*"]] {
        if {[get_property $pin name] in {ce_in we_in}} {
            set net [get_nets -of_objects $pin]
            dict set nets [get_full_name $net] $net
        }
    }
    add_group sram_enable $nets

    set nets [dict create]
    foreach instance [rtl_instances age_sync] {
        set firsts 0
        foreach flop [instance_flops $instance] {
            if {[string match *$instance.stage1_q* [get_full_name $flop]]} {
                set net [get_nets -of_objects [get_pins -of_objects $flop -filter "name == D"]]
                dict set nets [get_full_name $net] $net
                incr firsts
            }
        }
        if {!$firsts} {
            error "noise: $instance has no first stage in the layout"
        }
    }
    add_group sync_input $nets
}

set nets [dict create]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_ports -quiet [get_full_name $source]] ne ""} {
            lappend clock_ports [get_full_name $source]
        }
    }
}
if {![llength $clock_ports]} {
    error "noise: no clock has a port"
}
foreach port [lsort -unique $clock_ports] {
    set nets [dict merge $nets [follow [list [port_net $port]] 1]]
}
add_group clock $nets

# one row a net, with every group it falls in
set victims [dict create]
dict for {group nets} $groups {
    dict for {name net} $nets {
        dict lappend victims $name $group
    }
}
set victim_nets [dict create]
dict for {group nets} $groups {
    set victim_nets [dict merge $victim_nets $nets]
}

proc slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# output pins, and the input ports of the level
proc net_drivers {net} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
            lappend drivers $port
        }
    }
    return $drivers
}

proc driver_row {driver} {
    if {[get_ports -quiet [get_full_name $driver]] ne ""} {
        return [list [get_full_name $driver] port [format port=%.3f [slew $driver]]]
    }
    set cell [get_cells -of_objects $driver]
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        lappend inputs [format %s=%.3f [get_property $pin name] [slew $pin]]
    }
    return [list [get_full_name $driver] [get_property $cell ref_name] [join $inputs ,]]
}

proc pin_capacitance {net} {
    with_output_to_variable text { report_net -digits 5 $net }
    if {![regexp {Pin capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "noise: no pin capacitance for [get_full_name $net]: $text"
    }
    return [expr {$high eq "" ? $low : $high}]
}

# victims
set channel [open [file join $out_dir victims.tsv] w]
puts $channel [join {net groups driver cell input_slews pin_cap loads} \t]
dict for {name groups_of} $victims {
    set net [dict get $victim_nets $name]
    set drivers [net_drivers $net]
    if {[llength $drivers] != 1} {
        error "noise: victim $name has [llength $drivers] drivers"
    }
    lassign [driver_row $drivers] driver cell inputs
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    puts $channel [join [list $name [join $groups_of ,] $driver $cell $inputs [pin_capacitance $net] $loads] \t]
}
close $channel

# couplings of each victim, part by part
set neighbours [dict create]
set channel [open [file join $out_dir couplings.rpt] w]
dict for {name net} $victim_nets {
    with_output_to_variable text { report_net_couplings -nodes -digits 6 $net }
    puts -nonewline $channel $text
    foreach {match neighbour} [regexp -all -line -inline {^  (\S+) [0-9.]+$} $text] {
        dict set neighbours $neighbour 1
    }
}
close $channel

# tile pins at the top, whose drivers hold the tile's port nets
set spef_nets [dict values $victim_nets]
set tile_pins {}
if {$level eq "age_top"} {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $hardened_block"] -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            lappend tile_pins $pin
            lappend spef_nets $net
        }
    }
}

# neighbour and tile pin slews in both modes, where a constant has none
set slews [dict create]
set tile_rows [dict create]
foreach mode {func shift} {
    if {$mode eq "shift"} {
        read_sdc $shift_sdc_file
    }
    foreach neighbour [dict keys $neighbours] {
        set net [get_nets -quiet $neighbour]
        if {$net eq ""} {
            error "noise: neighbour $neighbour is not a net of $level"
        }
        set worst {}
        set names {}
        set kind pin
        foreach driver [net_drivers $net] {
            if {[get_ports -quiet [get_full_name $driver]] ne ""} {
                set kind port
            }
            lappend worst [slew $driver]
            lappend names [get_full_name $driver]
        }
        if {$mode eq "func"} {
            dict lappend slews $neighbour [expr {[llength $names] ? [join $names ,] : "-"}] $kind
        }
        dict lappend slews $neighbour [expr {[llength $worst] ? [format %.3f [tcl::mathfunc::max {*}$worst]] : "-"}]
    }
    foreach pin $tile_pins {
        set net [get_nets -of_objects $pin]
        set drivers [net_drivers $net]
        if {[llength $drivers] != 1} {
            error "noise: [get_full_name $pin] has [llength $drivers] drivers"
        }
        set name [get_full_name $pin]
        if {$mode eq "func"} {
            with_output_to_variable text { report_net_couplings -digits 6 $net }
            if {![regexp {Net \S+: ([0-9.]+) fF} $text -> wire]} {
                error "noise: no couplings read for [get_full_name $net]"
            }
            dict set tile_rows $name [list $name [get_full_name $net] {*}[driver_row $drivers] \
                [pin_capacitance $net] $wire]
        }
        dict lappend tile_rows $name [format %.3f [slew $drivers]]
    }
}

set channel [open [file join $out_dir neighbours.tsv] w]
puts $channel [join {net driver kind slew_func slew_shift} \t]
dict for {neighbour row} $slews {
    puts $channel [join [list $neighbour {*}$row] \t]
}
close $channel

if {$level eq "age_top"} {
    set channel [open [file join $out_dir tile_pins.tsv] w]
    puts $channel [join {pin net driver cell input_slews pin_cap wire_cap slew_func slew_shift} \t]
    dict for {name row} $tile_rows {
        puts $channel [join $row \t]
    }
    close $channel
}

write_spef -nets $spef_nets [file join $out_dir nets.spef]

set channel [open [file join $out_dir session.tsv] w]
puts $channel "level\t$level"
puts $channel "corner\t$corner"
puts $channel "database\t$db_file"
puts $channel "constraints\t$sdc_file $shift_sdc_file"
puts $channel "extraction\t$rcx_rules"
puts $channel "port_cell\t$port_buffer"
puts $channel "libraries\t[join $libraries { }]"
puts $channel "couplings\t$coupled_nets $net_count $pairs"
close $channel
puts "noise nets of $level at $corner: [dict size $victims] victims, [dict size $neighbours] neighbours"
