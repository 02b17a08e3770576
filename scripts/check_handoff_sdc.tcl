source [file join [file dirname [info script]] .. flow common platform.tcl]

proc required {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "$variable is not set"
    }
    return $::env($variable)
}

set sdc_file [required CHECK_SDC]
set netlist [required CHECK_NETLIST]
set design [required CHECK_DESIGN]
set corner [required CHECK_CORNER]
set log_file [required CHECK_LOG]
set macro_libraries {}
if {[info exists ::env(CHECK_MACRO_LIBERTY)]} {
    set macro_libraries $::env(CHECK_MACRO_LIBERTY)
}

foreach file [concat $sdc_file $netlist $macro_libraries] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

# sourced files, the sign-off timing script among them
set channel [open $sdc_file]
set number 0
set sourcing_lines {}
while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*source\M} $line] || [string first /opt/signoff $line] >= 0} {
        lappend sourcing_lines "line $number: [string range $line 0 99]"
    }
}
close $channel
if {[llength $sourcing_lines]} {
    error "$sdc_file still sources other files, at [join $sourcing_lines {, }]"
}

# libraries and netlist
foreach file [concat [cell_libraries $corner] $macro_libraries] {
    read_liberty $file
}
read_verilog $netlist
link_design $design

# A port or cell that matches nothing is only a warning, so every warning
# while the constraints are read fails the check.
log_begin $log_file
set failed [catch {read_sdc $sdc_file} message]
log_end
if {$failed} {
    error "$sdc_file failed at $corner: $message"
}
set channel [open $log_file]
set complaints [regexp -all -inline -line {^.*\m(?:Warning|Error)\M.*$} [read $channel]]
close $channel
if {[llength $complaints]} {
    error "$sdc_file read with [llength $complaints] warnings at $corner, the first: [lindex $complaints 0]"
}

puts "sdc read back: [file tail $sdc_file] at $corner with [llength [all_clocks]] clocks, no warnings"
