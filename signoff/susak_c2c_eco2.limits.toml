kind = "block"
kit = "asap7"
cells = 28000

# ECO 2 on release 1.4's routed top, judged at the 1.0 GHz grade: the limits
# of susak_c2c, unchanged.

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "pix*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "res*"
modes = ["func"]
output_ns = [0.0, 0.40]
load_ff = 10

[[timing.port]]
name = "ring_in*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_out*"
modes = ["func", "shift"]
output_ns = [0.0, 5.0]
load_ff = 10

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_128x64 = 1.0 }

[[goal]]
figure = "bench_gpixels_per_s"
min = 8.0

# Outline at the RTL freeze: four lanes at their outline ceiling
# (190.08 x 98.4 um), two 1.08 um channels, a 65.88 um band, 18 um port strips
# and the core margins.
[[goal]]
figure = "die_area_um2"
max = 107400

# Release 1.3 draws at least 20% less than release 1.2 (160.60 mW) at TT on
# the workload run.
[[goal]]
figure = "power_mw"
max = 128.47
