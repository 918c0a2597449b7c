include = "signoff/c2c_lane.limits.toml"
design = "designs/c2c_lane.json"

[files]
synth = "build/c2c_lane/synth/c2c_lane.v"
def = "build/c2c_lane/final/6_final.def"
gds = "build/c2c_lane/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/c2c_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/c2c_lane.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout after the first global placement"

# PORT BUDGETS
# The partition budget: pixels arrive through the top's west strip, results
# leave through its east strip, and the tracker buses run between registered
# stations in the band.
[[timing.port]]
name = "pix*"
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "bc*"
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "res*"
output_ns = [0.0, 0.45]
load_ff = 10

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.45]
load_ff = 10

[[timing.port]]
name = "sum*"
output_ns = [0.0, 0.3]
load_ff = 30

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

[[allow]]
what = "constant_output"
names = ["sum_count[0]"]
reason = "the count of products per lag is always even, since both pixels of a pair count together; the tracker reads bits 7 to 1"
