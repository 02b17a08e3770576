set sources [lassign $argv level out_dir include_dir vt_list]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

# slow corner, every threshold asked for
set libs {}
foreach vt [split $vt_list ,] {
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
if {$level eq "age_top"} {
    lappend libs $lib_dir/fakeram_256x64.lib
}
read_liberty $libs

# flops only where a scan twin exists (DFFHQNx1 to x3 become SDFHx1 to x3); the
# asynchronous-clear flop stays for the reset synchronizers, which are never scanned
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DHL* DLL* SDF*
}

set_thread_count 4

# registers pair by name with the RTL, for the rtl and equivalence checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

if {$level eq "age_top"} {
    read_rtl -top age_top -include $include_dir -ignore_assertions -blackbox age_tile {*}$sources
} else {
    read_rtl -top $level -include $include_dir -ignore_assertions {*}$sources
}
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
    read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
} else {
    read_sdc -read_dir /opt/signoff constraints/$level/func.sdc
}

# port budgets count from the mean clock arrival at the registers, as sign-off times them,
# so the clock tree is given no latency here; otherwise every output would lose its depth
set_clock_latency 0 [all_clocks]

# instantiated clock gates stay, even one whose enable turns out constant
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/synth.v
