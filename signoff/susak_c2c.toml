include = "signoff/susak_c2c.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/susak_c2c/synth/susak_c2c.v"
def = "build/susak_c2c/final/6_final.def"
gds = "build/susak_c2c/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/susak_c2c.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/susak_c2c.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "c2c_lane"
lef = "build/c2c_lane/views/c2c_lane.lef"
gds = "build/c2c_lane/final/6_final.gds"
lib = { slow = "build/c2c_lane/views/c2c_lane_slow.lib", fast = "build/c2c_lane/views/c2c_lane_fast.lib", typical = "build/c2c_lane/views/c2c_lane_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset inputs, each synchronized in its own domain"
