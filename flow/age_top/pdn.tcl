source [file join [file dirname [info script]] settings.tcl]

open_stage pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cuts above M6 keep a wider pitch than the grid's default arrays, which the
# PDK's via spacing rules need.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles
define_pdn_grid -name tiles -macro -cells $hardened_block -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid tiles -layers {M5 M6}

# SRAMs
# Their supply pins are M4 bars across the whole macro, so M5 straps over
# them carry the supply up to the M6 straps.
define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid srams -layer M5 -width $strap_width -spacing $strap_spacing -pitch 2.7 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# bump plan
# Every M9 strap of a rail that lies under one of its pads takes three feed
# points, which the IR drop analysis uses as sources.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]
set half [expr {$bump_pad / 2}]
lassign $bump_origin origin_x origin_y
if {$origin_x < $half || $origin_y < $half} {
    error "the first bump pad at ($origin_x, $origin_y) overhangs the die"
}
set lines {}
foreach {net parity} {VDD 0 VSS 1} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
    }
    set straps [lsort -real -unique $straps]
    set pads 0
    set points {}
    for {set column 0} {$origin_x + $column * $bump_pitch + $half <= $die_x} {incr column} {
        for {set row 0} {$origin_y + $row * $bump_pitch + $half <= $die_y} {incr row} {
            if {($column + $row) % 2 != $parity} continue
            set x [expr {$origin_x + $column * $bump_pitch}]
            set y [expr {$origin_y + $row * $bump_pitch}]
            incr pads
            foreach strap $straps {
                if {abs($strap - $x) > $half} continue
                foreach step {-5.0 0.0 5.0} {
                    lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $step}]]
                }
            }
        }
    }
    if {![llength $points]} {
        error "no M9 strap of $net lies under a bump"
    }
    puts "bumps: $net has $pads pads and [llength $points] feed points"
    lappend lines "sources.$net = \[[join $points {, }]\]"
}
set channel [open [file join $place_dir power_sources.toml] w]
puts $channel "# bump feed points written by the top's power grid stage"
puts $channel "\[power\]"
puts $channel [join $lines \n]
close $channel

save_stage pdn
