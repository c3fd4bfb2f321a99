kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.5

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# EQUALIZER AND DEMAPPER BUSES
[[timing.port]]
name = ["eq_*"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["dm_*"]
modes = ["func"]
output_ns = [0.0, 0.420]

# REGISTER PORT
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# SCAN PORTS
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# THROUGHPUT AND LOOP LATENCY
[[goal]]
figure = "bench_symbols_per_cycle"
min = 72

[[goal]]
figure = "bench_loop_cycles"
max = 16

# OUTLINE FIXED AT RTL FREEZE (381.888 x 190.890 um)
[[goal]]
figure = "die_area_um2"
min = 72898
max = 72899
