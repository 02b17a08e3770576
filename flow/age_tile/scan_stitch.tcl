source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_root common scan.tcl]

open_stage place

set chains [stitch_scan_chains $scan_chains $scan_in_port $scan_out_port $scan_chain_limit $sync_first_stage \
    $scan_order $scan_by_clock_net]
foreach chain $chains {
    puts "scan chain [join $chain { }]"
}

save_stage scan_stitch
