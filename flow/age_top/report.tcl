source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_root common gates.tcl]

open_stage placed
read_timing_setup_checked
estimate_parasitics -placement

set reports [file join $place_dir reports]
file mkdir $reports
report_design_area > [file join $reports area.rpt]
report_cell_usage > [file join $reports cells.rpt]
report_worst_slack -max > [file join $reports slack.rpt]
report_wns >> [file join $reports slack.rpt]
report_tns >> [file join $reports slack.rpt]
report_worst_slack -min >> [file join $reports slack.rpt]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > [file join $reports setup.rpt]
report_checks -path_delay min -group_path_count 5 -digits 1 > [file join $reports hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports limits.rpt]
report_net -digits 1 $scan_enable_port > [file join $reports scan_enable.rpt]

report_design_area
report_worst_slack -max
report_tns
