source [file join [file dirname [info script]] .. $::env(HANDOFF_LEVEL) route_settings.tcl]

set output [input_file HANDOFF_SDC {}]
if {$output eq ""} {
    error "HANDOFF_SDC is not set"
}

# the signed-off database, with port budgets from its built tree
open_layout [file join $route_dir final.odb]
set ::clock_tree_built 1
read_constraints
write_sdc $output

# The writer adds the library of the first corner to set_driving_cell, and no
# other corner has a library of that name, so the option is taken out.
set channel [open $output]
set lines [split [read -nonewline $channel] \n]
close $channel
set channel [open $output w]
foreach line $lines {
    if {[string match {set_driving_cell *} $line]} {
        regsub { -library \S+} $line {} line
    }
    puts $channel $line
}
close $channel
