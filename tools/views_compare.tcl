foreach variable {VIEWS_LEVEL VIEWS_CORNER VIEWS_OUT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "views compare: $variable is not set"
    }
}
set level $::env(VIEWS_LEVEL)
set corner $::env(VIEWS_CORNER)
set out_dir $::env(VIEWS_OUT)
# with VIEWS_AIM=1 the view is written with the coupling estimate on, the bad
# input that the comparison must refuse
set with_aim [expr {[info exists ::env(VIEWS_AIM)] && $::env(VIEWS_AIM) eq "1"}]
if {$level ne "age_tile"} {
    error "views compare: VIEWS_LEVEL is '$level'; only the tile's views are read at the top"
}

source [file join [file dirname [info script]] .. flow $level route_settings.tcl]
set def_file [file join $route_dir final.def]
set spef_file [file join $route_dir final.spef]
set flow_view [file join $route_dir ${design}_$corner.lib]
foreach file [list $def_file $spef_file $flow_view $sdc_file] {
    if {![file isfile $file]} {
        error "views compare: $file is missing"
    }
}

# A DEF holds no timing model of the layout tool, so this session never had
# the coupling estimate, whatever the routed database keeps.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
set_thread_count $threads
foreach file [cell_libraries $corner] {
    read_liberty $file
}
read_def $def_file
set ::writing_timing_views 1
set ::clock_tree_built 1
read_constraints
read_spef $spef_file
if {$with_aim} {
    set_signoff_parts -layout 0 -tight_blocks 0 -timecheck_fences 0 -noise_cures 0
    set_signoff_aim {*}$coupling_aim
}
file mkdir $out_dir
set view [file join $out_dir ${design}_$corner.lib]
write_timing_model -library_name ${design}_$corner $view

# the first line names the writer; everything after it must be equal
proc view_body {file} {
    set channel [open $file]
    gets $channel
    set body [read $channel]
    close $channel
    return $body
}
set flow_body [view_body $flow_view]
set clean_body [view_body $view]
if {![string length $flow_body]} {
    error "views compare: $flow_view is empty"
}
if {$flow_body ne $clean_body} {
    set flow_lines [split $flow_body \n]
    set clean_lines [split $clean_body \n]
    set differ 0
    for {set index 0} {$index < max([llength $flow_lines], [llength $clean_lines])} {incr index} {
        if {[lindex $flow_lines $index] ne [lindex $clean_lines $index]} {
            incr differ
            if {![info exists first]} {
                set first $index
            }
        }
    }
    puts "FAIL views compare $level $corner: $flow_view and the view of a session without the estimate\
        differ on $differ lines, first at line [expr {$first + 2}]"
    exit 1
}
puts "PASS views compare $level $corner: $flow_view equals the view of a session that never set the estimate\
    ([llength [split $flow_body \n]] lines)"
