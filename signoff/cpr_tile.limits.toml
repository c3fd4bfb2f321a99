kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.5

# CORE CLOCK
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

# SCAN SHIFT
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# OUTLINE FIXED AT RTL FREEZE (79.164 x 73.440 um)
[[goal]]
figure = "die_area_um2"
min = 5813
max = 5814
