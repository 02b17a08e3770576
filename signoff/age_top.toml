include = ["signoff/age_top.limits.toml", "signoff/age_top.power.toml"]
design = "designs/age_top.json"

# the functional mode's constraints; the timing run of the 1.12 GHz grade
# (make timing-893) gives -D func_sdc=constraints/age_top/func_893.sdc
[vars]
func_sdc = "constraints/age_top/func.sdc"

[[macro]]
name = "fakeram_256x64"

# the synthesized netlist with the register ring's frame change, which the
# routed release 1.8 top takes by a metal-only ECO (flow/age_top/frame_eco.tcl)
[files]
synth = "build/age_top/synth/synth_eco.v"
def = "build/age_top/route/final.def"
gds = "build/age_top/route/final.gds"

# release 1.6 targets at 800 ps with coupling counted: the top's own power
# under the workload is the total less the tiles and the SRAMs' configured
# 4 mW each, and its goal is release 1.5's 25.97 mW plus 3 %
[[goal]]
figure = "cell_area_um2"
max = 3500

[[goal]]
figure = "own_power_mw"
value = "internal_power_mw + switching_power_mw + leakage_power_mw"
max = 26.7

[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/age_top/shift.sdc"]

[[macro]]
name = "age_tile"
lef = "build/age_tile/route/age_tile.lef"
gds = "build/age_tile/route/final.gds"
lib = { slow = "build/age_tile/route/age_tile_ss.lib", typical = "build/age_tile/route/age_tile_tt.lib", fast = "build/age_tile/route/age_tile_ff.lib" }

# the scan ports carry no data in func and keep a quarter of the period on each side
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.223]
output_ns = [0.0, 0.223]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage1_q", "u_rst_sync.stage2_q", "u_rst_sync.stage3_q"]
reason = "compute reset, asserted at the pin and released through age_reset_sync"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_rst_sync.stage1_q", "u_cfg_rst_sync.stage2_q", "u_cfg_rst_sync.stage3_q"]
reason = "register-ring reset, asserted at the pin and released through age_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.start_request"]
to = ["u_seq.u_start_sync.stage1_q"]
reason = "start request, a level held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_seq.start_ack"]
to = ["u_cfg.u_ack_sync.stage1_q"]
reason = "start acknowledge, a level held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_seq.busy"]
to = ["u_cfg.u_busy_sync.stage1_q"]
reason = "busy, which changes only at the start and the end of a job"

[[crossing]]
scheme = "synchroniser"
from = ["u_seq.blocks_done_gray"]
to = ["u_cfg.u_done_sync.stage1_q"]
reason = "blocks done as a Gray code, one bit changing per finished block"

[[crossing]]
scheme = "synchroniser"
from = ["u_cw_stop.protocol_error_q", "u_ccw_stop.protocol_error_q"]
to = ["u_cfg.u_error_sync.stage1_q"]
reason = "protocol-error flags, each only rising until the compute reset"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.bank_position", "u_cfg.bank_blocks"]
reason = "holding bank, loaded with the start request and read in clk only on the start that u_seq.u_start_sync shows; stable until the acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 40 chains by the layout flow"

# the committed feed points must match the ones the power grid stage writes
[[rebuilt]]
committed = "signoff/age_top.power.toml"
built = "build/age_top/place/power_sources.toml"

# the register ring's frame decode of release 1.8, which a register-ring
# reset leaves out of step with the frames
[[fault]]
patch = "tests/faults/frame_toggle.patch"
fails = "bench"

# protocol-error flags
[[fault]]
patch = "tests/faults/slot_overrun_never.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/credit_overrun_never.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/error_not_sticky.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/error_bits_swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/error_flags_write_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/slot_overrun_ignores_pop.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/credit_overrun_at_seven.patch"
fails = "bench"

# REVISION and ERROR bit 5
[[fault]]
patch = "tests/faults/revision_wrong.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refused_misses_address_7.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refused_by_control.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refused_cleared_by_bit_4.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refused_not_read.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refused_kept_in_reset.patch"
fails = "bench"
