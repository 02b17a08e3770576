include = "signoff/age_tile.limits.toml"
design = "designs/age_tile.json"

# the functional mode's constraints; the timing run of the 1.12 GHz grade
# (make timing-893) gives -D func_sdc=constraints/age_tile/func_893.sdc
[vars]
func_sdc = "constraints/age_tile/func.sdc"

[[macro]]
name = "fakeram_256x64"

[files]
synth = "build/age_tile/synth/synth.v"
def = "build/age_tile/route/final.def"
gds = "build/age_tile/route/final.gds"

# release 1.6 targets at 800 ps with coupling counted: power under the
# workload at most release 1.5's 9.34 mW plus 3 %; cell area at most what
# 58.0 % of the core gives (2,349.8 of 4,051.4 um2), less the 22.3 um2 of tap
# cells that the routed utilization counts and this figure does not
[[goal]]
figure = "power_mw"
max = 9.62

[[goal]]
figure = "cell_area_um2"
max = 2327.5

[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/age_tile/shift.sdc"]

# port budgets from the top floorplan (implementation plan, "Tile ports")
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["rst_n", "feed_*", "drain_read", "drain_addr*"]
modes = ["func"]
input_ns = [0.020, 0.370]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "drain_data*"
modes = ["func"]
output_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.223]
output_ns = [0.0, 0.223]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into four chains by the layout flow"

# The top never offers rows in reset or reads the drain at arbitrary cycles,
# so the tile's own bench drives its ports directly.
[[extra_bench]]
top = "age_tile_tb"
files = ["tb/age_ref_pkg.sv", "tb/age_tile_tb.sv"]
inc = ["rtl"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]
