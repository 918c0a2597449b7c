kind = "block"
kit = "asap7"
cells = 54000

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

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 2.0 }

# Outline at the RTL freeze: 3,962 um2 of cells and 5,618 um2 of banks at 53%
# core utilization, with the lane's core margins.
[[goal]]
figure = "die_area_um2"
max = 18700

# Release 1.3 draws at least 20% less than release 1.2's lane (35.25 mW) at
# TT on the workload run.
[[goal]]
figure = "power_mw"
max = 28.19
