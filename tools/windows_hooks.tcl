# The windows stage tells the term that makes an end miss by timing it again
# with that term left out. The estimate is the one of the repair timed with
# coupling (coupling_aim), with its layout parts off, and signoff ends it.
proc window_reading {name} {
    set_signoff_parts -layout 0 -tight_blocks 0 -timecheck_fences 0 -noise_cures 0
    switch -- $name {
        estimate {
            set_signoff_aim {*}$::coupling_aim
            set_joint_inputs 1
        }
        no_joint {
            set_signoff_aim {*}$::coupling_aim
            set_joint_inputs 0
        }
        no_coupling {
            set_signoff_aim {*}[dict replace $::coupling_aim -coupling 1]
            set_joint_inputs 1
        }
        signoff {
            end_coupling_model
            set_joint_inputs 1
        }
        default {
            error "windows: no reading '$name'"
        }
    }
}

# The estimate is kept in the database, so it ends before anything is written.
proc end_window_readings {} {
    set_joint_inputs 1
    end_coupling_model
}

# couplings kept by pairs, as the estimate reads them
proc windows_extract {} {
    extract_parasitics -ext_model_file $::rcx_rules -for_timing -pairs
}
