kind = "block"
kit = "asap7"
cells = 54000

# Speed grade 1100 MHz: the core clock at 0.909 ns in the functional mode,
# with the corners, OCV and uncertainties of the 1.0 GHz grade.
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

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 2.0 }

# The grade is a drop-in for the 1.0 GHz lane: the outline of the RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 18700

# Release 1.3 draws at least 20% less than release 1.2's lane (36.18 mW) at
# TT on the workload run.
[[goal]]
figure = "power_mw"
max = 28.94
