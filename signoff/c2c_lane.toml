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

# The bench holds the whole block, and its coefficient table with it.
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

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

# SUPPLY FEED
# The top feeds the lane through via stacks where its M9 straps cross the M8
# straps over the lane's M6 pins: VDD every 21.6 um from 9.0 um and VSS every
# 21.6 um from 19.8 um, in lane coordinates, with the top's 18 um strips. The
# positions are the same in R0 and MX.
[power]
sources.VDD = [
  ["M6", 9.00, 10.26], ["M6", 30.60, 10.26], ["M6", 52.20, 10.26], ["M6", 73.80, 10.26], ["M6", 95.40, 10.26], ["M6", 117.00, 10.26], ["M6", 138.60, 10.26], ["M6", 160.20, 10.26], ["M6", 181.80, 10.26],
  ["M6", 9.00, 21.06], ["M6", 30.60, 21.06], ["M6", 52.20, 21.06], ["M6", 73.80, 21.06], ["M6", 95.40, 21.06], ["M6", 117.00, 21.06], ["M6", 138.60, 21.06], ["M6", 160.20, 21.06], ["M6", 181.80, 21.06],
  ["M6", 9.00, 31.86], ["M6", 30.60, 31.86], ["M6", 52.20, 31.86], ["M6", 73.80, 31.86], ["M6", 95.40, 31.86], ["M6", 117.00, 31.86], ["M6", 138.60, 31.86], ["M6", 160.20, 31.86], ["M6", 181.80, 31.86],
  ["M6", 9.00, 42.66], ["M6", 30.60, 42.66], ["M6", 52.20, 42.66], ["M6", 73.80, 42.66], ["M6", 95.40, 42.66], ["M6", 117.00, 42.66], ["M6", 138.60, 42.66], ["M6", 160.20, 42.66], ["M6", 181.80, 42.66],
  ["M6", 9.00, 53.46], ["M6", 30.60, 53.46], ["M6", 52.20, 53.46], ["M6", 73.80, 53.46], ["M6", 95.40, 53.46], ["M6", 117.00, 53.46], ["M6", 138.60, 53.46], ["M6", 160.20, 53.46], ["M6", 181.80, 53.46],
  ["M6", 9.00, 64.26], ["M6", 30.60, 64.26], ["M6", 52.20, 64.26], ["M6", 73.80, 64.26], ["M6", 95.40, 64.26], ["M6", 117.00, 64.26], ["M6", 138.60, 64.26], ["M6", 160.20, 64.26], ["M6", 181.80, 64.26],
  ["M6", 9.00, 75.06], ["M6", 30.60, 75.06], ["M6", 52.20, 75.06], ["M6", 73.80, 75.06], ["M6", 95.40, 75.06], ["M6", 117.00, 75.06], ["M6", 138.60, 75.06], ["M6", 160.20, 75.06], ["M6", 181.80, 75.06],
  ["M6", 9.00, 85.86], ["M6", 30.60, 85.86], ["M6", 52.20, 85.86], ["M6", 73.80, 85.86], ["M6", 95.40, 85.86], ["M6", 117.00, 85.86], ["M6", 138.60, 85.86], ["M6", 160.20, 85.86], ["M6", 181.80, 85.86],
]
sources.VSS = [
  ["M6", 19.80, 15.66], ["M6", 41.40, 15.66], ["M6", 63.00, 15.66], ["M6", 84.60, 15.66], ["M6", 106.20, 15.66], ["M6", 127.80, 15.66], ["M6", 149.40, 15.66], ["M6", 171.00, 15.66],
  ["M6", 19.80, 26.46], ["M6", 41.40, 26.46], ["M6", 63.00, 26.46], ["M6", 84.60, 26.46], ["M6", 106.20, 26.46], ["M6", 127.80, 26.46], ["M6", 149.40, 26.46], ["M6", 171.00, 26.46],
  ["M6", 19.80, 37.26], ["M6", 41.40, 37.26], ["M6", 63.00, 37.26], ["M6", 84.60, 37.26], ["M6", 106.20, 37.26], ["M6", 127.80, 37.26], ["M6", 149.40, 37.26], ["M6", 171.00, 37.26],
  ["M6", 19.80, 48.06], ["M6", 41.40, 48.06], ["M6", 63.00, 48.06], ["M6", 84.60, 48.06], ["M6", 106.20, 48.06], ["M6", 127.80, 48.06], ["M6", 149.40, 48.06], ["M6", 171.00, 48.06],
  ["M6", 19.80, 58.86], ["M6", 41.40, 58.86], ["M6", 63.00, 58.86], ["M6", 84.60, 58.86], ["M6", 106.20, 58.86], ["M6", 127.80, 58.86], ["M6", 149.40, 58.86], ["M6", 171.00, 58.86],
  ["M6", 19.80, 69.66], ["M6", 41.40, 69.66], ["M6", 63.00, 69.66], ["M6", 84.60, 69.66], ["M6", 106.20, 69.66], ["M6", 127.80, 69.66], ["M6", 149.40, 69.66], ["M6", 171.00, 69.66],
  ["M6", 19.80, 80.46], ["M6", 41.40, 80.46], ["M6", 63.00, 80.46], ["M6", 84.60, 80.46], ["M6", 106.20, 80.46], ["M6", 127.80, 80.46], ["M6", 149.40, 80.46], ["M6", 171.00, 80.46],
  ["M6", 19.80, 91.26], ["M6", 41.40, 91.26], ["M6", 63.00, 91.26], ["M6", 84.60, 91.26], ["M6", 106.20, 91.26], ["M6", 127.80, 91.26], ["M6", 149.40, 91.26], ["M6", 171.00, 91.26],
]
