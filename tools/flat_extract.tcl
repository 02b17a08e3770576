foreach variable {FLAT_DEF FLAT_CORNER FLAT_OUT FLAT_LEVEL_PAIRS FLAT_LEVEL_COUPLED_FF} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "flat extract: $variable is not set"
    }
}
set def_file $::env(FLAT_DEF)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set level_pairs $::env(FLAT_LEVEL_PAIRS)
set level_coupled $::env(FLAT_LEVEL_COUPLED_FF)
set save [expr {[info exists ::env(FLAT_SAVE)] ? $::env(FLAT_SAVE) : 1}]
set top_def build/age_top/route/final.def
set tile_def build/age_tile/route/final.def
set top_netlist build/age_top/route/final.v
set tile_netlist build/age_tile/route/final.v
set tile_master age_tile
set script_dir [file dirname [info script]]

source [file join $script_dir .. flow common platform.tcl]
source [file join $script_dir .. flow common layout.tcl]
set libraries [concat [cell_libraries $corner] [list $sram_lib]]
foreach file [list $def_file $top_def $tile_def $top_netlist $tile_netlist $tech_lef $sram_lef $rcx_rules \
        {*}$cell_lefs {*}$libraries] {
    if {![file isfile $file]} {
        error "flat extract: $file is missing"
    }
}
file mkdir $out_dir
set report_file [file join $out_dir flat_extract_$corner.rpt]
file delete $report_file

# instance counts of the levels, and the tiles in the top
proc level_components {file master} {
    set channel [open $file]
    set count -1
    set blocks 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^COMPONENTS (\d+) ;} $line -> count]} {
            continue
        }
        if {$count >= 0} {
            if {[string match "END COMPONENTS*" $line]} {
                break
            }
            if {[lindex $line 2] eq $master} {
                incr blocks
            }
        }
    }
    close $channel
    if {$count < 0} {
        error "flat extract: no COMPONENTS in $file"
    }
    return [list $count $blocks]
}
lassign [level_components $top_def $tile_master] top_instances tiles
lassign [level_components $tile_def $tile_master] tile_instances -
if {$tiles == 0} {
    error "flat extract: no $tile_master in $top_def"
}
set expected_instances [expr {$top_instances - $tiles + $tiles * $tile_instances}]

# the flat design
set_thread_count 4
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
foreach file $libraries {
    read_liberty $file
}
read_def $def_file
set block [ord::get_db_block]
set lines {}
set failed {}

set instances [llength [$block getInsts]]
lappend lines "flat design $def_file: $instances instances, $top_instances - $tiles + $tiles x $tile_instances = $expected_instances expected"
if {$instances != $expected_instances} {
    lappend failed "instances $instances, expected $expected_instances"
}
set left_blocks [llength [lsearch -all -exact [lmap inst [$block getInsts] { [$inst getMaster] getName }] $tile_master]]
if {$left_blocks} {
    lappend failed "$left_blocks instances of $tile_master are left in the flat design"
}

# every net's pins, against the netlists of the levels
set nets_file [file join $out_dir flat_nets_$corner.tsv]
set channel [open $nets_file w]
set signal_nets 0
set pins 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set row [list [$net getName]]
    foreach iterm [$net getITerms] {
        lappend row "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend row "PIN/[$bterm getName]"
    }
    incr pins [expr {[llength $row] - 1}]
    incr signal_nets
    puts $channel [join $row \t]
}
close $channel
lappend lines "signal nets: $signal_nets with $pins pins, written to $nets_file"
set netlist_report [file join $out_dir flat_netlist_$corner.rpt]
if {[catch {exec python3 [file join $script_dir .. scripts flat_netlist.py] --top-netlist $top_netlist \
        --tile-netlist $tile_netlist --flat-nets $nets_file --report $netlist_report} text]} {
    set verdict_line [lsearch -inline -regexp [split $text \n] {^FAIL flat netlist}]
    lappend failed "netlist comparison: [expr {$verdict_line eq "" ? [string trim $text] : $verdict_line}]"
}
foreach line [split [string trim $text] \n] {
    lappend lines "  $line"
}

# faults by metal alone
# An overlap is expected where a top wire ends on a tile pin, because the
# wires of both levels reach into the pin's shape, so only other kinds fail.
with_output_to_variable text { set wiring_faults [check_wiring -verbose] }
set channel [open [file join $out_dir flat_wiring_$corner.rpt] w]
puts $channel [string trim $text]
close $channel
set kinds {}
foreach line [split $text \n] {
    if {[regexp {^([A-Za-z]+) \S+ \S+ \(} $line -> kind]} {
        dict incr kinds $kind
    }
}
if {[tcl::mathop::+ 0 {*}[dict values $kinds]] != $wiring_faults} {
    lappend failed "check_wiring lists [tcl::mathop::+ 0 {*}[dict values $kinds]] of its $wiring_faults faults"
}
lappend lines "check_wiring: $wiring_faults faults[expr {[dict size $kinds] ? " ([join [lmap {kind count} $kinds { string cat $kind " " $count }] {, }])" : ""}]"
dict unset kinds Overlap
if {[dict size $kinds]} {
    lappend failed "check_wiring: [join [lmap {kind count} $kinds { string cat $kind " " $count }] {, }]"
}

# extraction with couplings by pairs: the SPEF first, where opens and shorts
# stop the extraction, then the timer's copy for the counts
set spef_file [file join $out_dir flat_coupled.spef]
if {[catch {extract_parasitics -ext_model_file $rcx_rules -pairs} text]} {
    lappend failed "extraction stopped: $text"
    set connection_faults "stopped"
} else {
    set connection_faults 0
    write_spef $spef_file
    lappend lines "coupled SPEF: $spef_file"
}
lappend lines "connection faults of the extraction: $connection_faults"
extract_parasitics -ext_model_file $rcx_rules -for_timing -pairs
with_output_to_variable text { report_net_couplings }
if {![regexp {(\d+) of (\d+) nets have their couplings listed, (\d+) in all} $text -> coupled_nets nets pairs]
    || ![regexp {Wires have ([0-9.]+) fF, coupled ([0-9.]+)(?:, unnamed ([0-9]+(?:\.[0-9]+)?))?} $text -> wire_cap coupled_cap unnamed_cap]} {
    error "flat extract: couplings cannot be read: [string trim $text]"
}
lappend lines [format "couplings: %d of %d nets, %d pairs; wires %.1f fF, coupled %.1f fF, unnamed %s fF" \
    $coupled_nets $nets $pairs $wire_cap $coupled_cap [expr {$unnamed_cap eq "" ? "-" : [format %.1f $unnamed_cap]}]]
lappend lines [format "sum of the levels: %d pairs, coupled %.1f fF; flat against it: %+d pairs (%+.1f %%), %+.1f fF (%+.2f %%)" \
    $level_pairs $level_coupled [expr {$pairs - $level_pairs}] [expr {100.0 * ($pairs - $level_pairs) / $level_pairs}] \
    [expr {$coupled_cap - $level_coupled}] [expr {100.0 * ($coupled_cap - $level_coupled) / $level_coupled}]]
if {$pairs < $level_pairs} {
    lappend failed "pairs $pairs below the levels' $level_pairs"
}
if {$coupled_cap < $level_coupled} {
    lappend failed [format "coupled %.1f fF below the levels' %.1f fF" $coupled_cap $level_coupled]
}

if {$save} {
    set db_file [file join $out_dir flat.odb]
    write_db $db_file
    lappend lines "database: $db_file"
}

set verdict [expr {[llength $failed] ? "FAIL" : "PASS"}]
lappend lines [format "%s flat extract %s: %d instances, %d pairs, coupled %.1f fF, connection faults %s%s" \
    $verdict $corner $instances $pairs $coupled_cap $connection_faults \
    [expr {[llength $failed] ? "; [join $failed {; }]" : ""}]]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$verdict ne "PASS"} {
    exit 1
}
