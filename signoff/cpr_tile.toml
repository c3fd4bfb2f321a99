include = ["signoff/cpr_tile.limits.toml", "signoff/cpr_tile_power.toml"]
design = "designs/cpr_tile.json"

[files]
synth = "build/cpr_tile/synth/cpr_tile.v"
def = "build/cpr_tile/final/cpr_tile.def"
gds = "build/cpr_tile/final/cpr_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location after placement"

# PORT BUDGETS
# The tile's ports are flop to pin on both sides. The maximum budgets leave the
# top its flop, up to about two tile widths of wire and the skew between levels.
# The minimum budgets are the earliest arrivals of the top's layout at the fast
# corner, less the plan's margins; the delay line's read data comes latest.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.135, 0.380]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.135, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["sym_*", "ph1_*", "ph2_*", "dly_valid"]
modes = ["func"]
input_ns = [0.020, 0.380]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.025, 0.380]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.060, 0.380]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [-0.040, 0.380]

[[timing.port]]
name = ["sym_*", "ph1_*", "ph2_*", "dly_valid"]
modes = ["shift"]
input_ns = [0.020, 2.0]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.025, 2.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.060, 2.0]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [-0.040, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0
