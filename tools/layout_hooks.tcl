# Sourced by the layout scripts after each database and each set of
# constraints is read.

# The layout tool's repairs otherwise buffer nets into and over the hardened
# tiles against noise from switching neighbours. No limit of the design asks
# for that, and it took about 8,500 buffers at the top.
set_signoff_parts -noise_cures 0

# Routing layers and a wiring check for single nets, which the metal-only ECO
# asks for through these two names.
proc limit_net_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

proc count_wiring_faults {} {
    return [check_wiring -verbose]
}

# Placement and repairs in the tile price the power of random activity at its
# ports, so that setup repair at 800 ps buffers and sizes where that costs the
# least energy (9.40 to 9.34 mW in the release 1.5 trials). Under that price a
# repair took the buffer of scan_out[1] away, so port buffers are kept. It
# needs the clocks, so it starts once the constraints are read, and no
# session keeps it from the last.
if {[info exists ::design] && $::design eq "age_tile" && [llength [all_clocks]]} {
    set_power_test -vectorless
    set_opt_config -keep_port_buffers 1
}
