include = "signoff/susak_c2c_1100_eco2.limits.toml"
design = "designs/susak_c2c_1100.json"
# ECO 2 is part of the RTL from release 1.6 on, so this level judges the
# same routed top as susak_c2c_1100.
# The gate-level runs of tstat_wrap on the top's final netlist take about
# five minutes each.
patience = 10

[files]
synth = "build/susak_c2c/synth/susak_c2c.v"
def = "build/susak_c2c/final/6_final.def"
gds = "build/susak_c2c/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1100.sdc", "constraints/susak_c2c.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1100.sdc", "constraints/susak_c2c.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# The lane's own run of this grade gives its power and its level verdict.
[[macro]]
name = "c2c_lane"
report = "build/signoff/c2c_lane_1100/report.json"
lef = "build/c2c_lane/views/c2c_lane.lef"
gds = "build/c2c_lane/final/6_final.gds"
lib = { slow = "build/c2c_lane/views/c2c_lane_slow.lib", fast = "build/c2c_lane/views/c2c_lane_fast.lib", typical = "build/c2c_lane/views/c2c_lane_typical.lib" }

# PORT BUDGETS
# The locked budgets cover the functional mode. In shift mode the SDC keeps
# the same delays, drivers and loads. The scan ports are held at least to the
# budgets of the pixels and results, which the ring budgets of chain 18 meet.
[[timing.port]]
name = "pix*"
modes = ["shift"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "res*"
modes = ["shift"]
output_ns = [0.0, 0.40]
load_ff = 10

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.40]
load_ff = 10

[[timing.port]]
name = "*rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*clk"
driver = "BUFx4_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset inputs, each synchronized in its own domain"

[[crossing]]
scheme = "reset"
from = ["u_rst_sync_core.rst_out_n[7]", "u_rst_sync_ring.rst_out_n[2]"]
reason = "each domain's synchronized reset is seen by the other domain through a reset synchronizer of its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.ack_toggle", "u_ring_bridge.req_toggle"]
reason = "request and acknowledge toggles of the ring bridge, each through a two-flop c2c_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_station.req_write", "u_ring_station.req_addr", "u_ring_station.req_wdata"]
to = ["u_ring_bridge.core_write", "u_ring_bridge.core_addr", "u_ring_bridge.core_wdata", "u_ring_bridge.target"]
reason = "the ring request is held stable while its toggle crosses, and the core half takes it when the synchronized toggle differs from the last one seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.core_status", "u_ring_bridge.core_data"]
to = ["u_ring_bridge.resp_status", "u_ring_bridge.resp_data"]
reason = "the response is complete one cycle before the acknowledge toggles, and the ring half takes it when the synchronized acknowledge changes"
