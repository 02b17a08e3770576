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

# Repair timed with coupling, as the crosstalk estimate times it: neighbours
# that switch count at twice their coupling, every other factor neutral. The
# estimate turns on layout parts of its own, and one of them leaves ports with
# a constrained driver unbuffered, which sign-off's electrical check has failed
# on, so those parts stay off. The estimate is kept in the database, so it ends
# here, before any database or view is written.
set coupling_aim {-coupling 2 -share 1 -early 1 -stacks 0 -ports 0 -pins 0 -cover 1}

proc end_coupling_model {} {
    set_signoff_aim -off
    set_signoff_parts -reset
    set_signoff_parts -noise_cures 0
}

# Scan flops of a larger drive are free here only: a QN output that also
# carries a scan hop is the weak driver that coupling slows most. The delay
# cells are free for hold, which keeps no margin and pads only the ends that
# miss, since the estimate already counts the early edges that neighbours
# bring. Area is priced lower than at the other repairs, because each resized
# driver costs far less than the slack it buys. The level's settings come from
# COUPLING_REPAIR (route.mk): the area price, the share of the period kept for
# fill, the most rounds and whether port buffers may be sized.
proc repair_with_coupling {rules hold_cells repair_options} {
    set settings {-area_per_period 10 -fill_share 0.01 -rounds 3 -port_buffers 0}
    if {[info exists ::env(COUPLING_REPAIR)]} {
        set settings [dict merge $settings $::env(COUPLING_REPAIR)]
    }
    # With -port_buffers 1 the buffers that the flow keeps at the ports by
    # dont_touch may be sized too, and no buffer is taken out meanwhile.
    set port_buffers {}
    if {[dict get $settings -port_buffers]} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match port_buffer_* [$inst getName]] && [$inst isDoNotTouch]} {
                lappend port_buffers [$inst getName]
            }
        }
        if {[llength $port_buffers]} {
            unset_dont_touch [get_cells $port_buffers]
            lappend repair_options -skip_buffer_removal
        }
    }
    set_signoff_parts -layout 0 -tight_blocks 0 -timecheck_fences 0 -noise_cures 0
    set_signoff_aim {*}$::coupling_aim
    set freed [concat [get_lib_cells [lmap size {2 3 4} { string cat SDFHx $size _ASAP7_75t_L }]] \
        [get_lib_cells [lmap size {2 3 4} { string cat SDFHx $size _ASAP7_75t_R }]]]
    if {[llength $hold_cells]} {
        lappend freed {*}[get_lib_cells $hold_cells]
    }
    unset_dont_use $freed
    set_opt_config -area_per_period [dict get $settings -area_per_period]
    repair_routed_timing -all_gains -rounds [dict get $settings -rounds] \
        -fill_share [dict get $settings -fill_share] -extract_args [list -ext_model_file $rules -pairs -exact] \
        -repair_args $repair_options -hold_args {-hold_margin 0 -hold_missed_only}
    set_opt_config -area_per_period 1.2
    set_dont_use $freed
    if {[llength $port_buffers]} {
        set_dont_touch [get_cells $port_buffers]
    }
    end_coupling_model
}

# Setup repair on global routes with the same estimate, at the same area
# price, for a level whose long nets need repeaters that the routed repair can
# no longer place. Hold is left to the repairs that follow.
proc repair_setup_with_coupling {repair_options margin} {
    set settings {-area_per_period 10}
    if {[info exists ::env(COUPLING_REPAIR)]} {
        set settings [dict merge $settings $::env(COUPLING_REPAIR)]
    }
    set_signoff_parts -layout 0 -tight_blocks 0 -timecheck_fences 0 -noise_cures 0
    set_signoff_aim {*}$::coupling_aim
    set_opt_config -area_per_period [dict get $settings -area_per_period]
    repair_design
    repair_timing -setup -setup_margin $margin {*}$repair_options
    set_opt_config -area_per_period 1.2
    end_coupling_model
}
