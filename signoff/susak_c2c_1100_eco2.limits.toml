kind = "block"
kit = "asap7"
cells = 28000

# ECO 2 on release 1.4's routed top, judged at the 1.1 GHz grade: the limits
# of susak_c2c_1100, unchanged.

# Speed grade 1100 MHz: the core clock at 0.909 ns in the functional mode,
# with the corners, OCV and uncertainties of the 1.0 GHz grade. The port
# budgets stay those of the deserializer, the receiver and the ring.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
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

# Two pixels a cycle in each of four lanes at 1.1 GHz.
[[goal]]
figure = "bench_gpixels_per_s"
min = 8.8

# The grade is a drop-in for the 1.0 GHz block: the outline of the RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 107400

# Release 1.3 draws at least 20% less than release 1.2 (165.70 mW) at TT on
# the workload run.
[[goal]]
figure = "power_mw"
max = 132.56
