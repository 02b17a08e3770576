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
