source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_root common scan.tcl]

open_stage pdn

set swapped [swap_scan_flops $scan_enable_port]
global_connect
puts "scan flops: $swapped"
# the reset synchronizers keep their asynchronous-clear flops and stay off the chains
set left [llength [get_cells -quiet -filter "ref_name =~ DFFHQN*"]]
if {$left} {
    error "$left flops have no scan twin"
}

save_stage scan_swap
