include = ["signoff/age_top.limits.toml", "signoff/age_top.power.toml"]
design = "designs/age_top.json"

[[macro]]
name = "fakeram_256x64"

# release 1.4: the routed release 1.3 top with the metal-only ECO, against
# the release 1.4 RTL synthesized anew
[files]
synth = "build/age_top/synth/synth.v"
def = "build/age_top/eco/final.def"
gds = "build/age_top/eco/final.gds"

[frozen]
start = "build/base/build/age_top/route/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
# the layers that the ECO leaves as they were; it rewires M1 to M6 and V1 to V5
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.4 adds REVISION and ERROR bit 5 to the signed-off release 1.3 top by a metal-only ECO on its spare cells: every cell, filler and port stays as placed, and only wiring, vias and fill below V6 change"

# release 1.2 targets: the top's own power under the workload is the total
# less the tiles and the SRAMs' configured 4 mW each, which is the power of the
# top's own instances, the SRAMs' Liberty power among them
[[goal]]
figure = "cell_area_um2"
max = 3500

[[goal]]
figure = "own_power_mw"
value = "internal_power_mw + switching_power_mw + leakage_power_mw"
max = 32.0

[[mode]]
name = "func"
sdc = ["constraints/age_top/func.sdc"]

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

# the committed feed points must match the ones the power grid stage writes,
# here in the rebuilt release 1.3 top that the ECO starts from
[[rebuilt]]
committed = "signoff/age_top.power.toml"
built = "build/base/build/age_top/place/power_sources.toml"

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
