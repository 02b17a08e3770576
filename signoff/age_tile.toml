include = "signoff/age_tile.limits.toml"
design = "designs/age_tile.json"

[[macro]]
name = "fakeram_256x64"

[files]
synth = "build/age_tile/synth/synth.v"
def = "build/age_tile/route/final.def"
gds = "build/age_tile/route/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/age_tile/func.sdc"]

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
