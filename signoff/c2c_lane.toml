include = "signoff/c2c_lane.limits.toml"
design = "designs/c2c_lane.json"

[files]
synth = "build/c2c_lane/synth/c2c_lane.v"
def = "build/c2c_lane/final/6_final.def"
gds = "build/c2c_lane/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1000.sdc", "constraints/c2c_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1000.sdc", "constraints/c2c_lane.sdc"]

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
# The top feeds the lane through via stacks where its M9 straps cross the
# lane's M6 pins. The straps run in VDD-VSS pairs, one pair every 10.8 um,
# centred on the lane's centre line: VDD every 10.8 um from 7.24 um and VSS
# every 10.8 um from 10.04 um, in lane coordinates. The positions are the
# same in R0 and MX.
[power]
sources.VDD = [
  ["M6", 7.24, 10.26], ["M6", 18.04, 10.26], ["M6", 28.84, 10.26], ["M6", 39.64, 10.26], ["M6", 50.44, 10.26], ["M6", 61.24, 10.26], ["M6", 72.04, 10.26], ["M6", 82.84, 10.26], ["M6", 93.64, 10.26], ["M6", 104.44, 10.26], ["M6", 115.24, 10.26], ["M6", 126.04, 10.26], ["M6", 136.84, 10.26], ["M6", 147.64, 10.26], ["M6", 158.44, 10.26], ["M6", 169.24, 10.26], ["M6", 180.04, 10.26],
  ["M6", 7.24, 21.06], ["M6", 18.04, 21.06], ["M6", 28.84, 21.06], ["M6", 39.64, 21.06], ["M6", 50.44, 21.06], ["M6", 61.24, 21.06], ["M6", 72.04, 21.06], ["M6", 82.84, 21.06], ["M6", 93.64, 21.06], ["M6", 104.44, 21.06], ["M6", 115.24, 21.06], ["M6", 126.04, 21.06], ["M6", 136.84, 21.06], ["M6", 147.64, 21.06], ["M6", 158.44, 21.06], ["M6", 169.24, 21.06], ["M6", 180.04, 21.06],
  ["M6", 7.24, 31.86], ["M6", 18.04, 31.86], ["M6", 28.84, 31.86], ["M6", 39.64, 31.86], ["M6", 50.44, 31.86], ["M6", 61.24, 31.86], ["M6", 72.04, 31.86], ["M6", 82.84, 31.86], ["M6", 93.64, 31.86], ["M6", 104.44, 31.86], ["M6", 115.24, 31.86], ["M6", 126.04, 31.86], ["M6", 136.84, 31.86], ["M6", 147.64, 31.86], ["M6", 158.44, 31.86], ["M6", 169.24, 31.86], ["M6", 180.04, 31.86],
  ["M6", 7.24, 42.66], ["M6", 18.04, 42.66], ["M6", 28.84, 42.66], ["M6", 39.64, 42.66], ["M6", 50.44, 42.66], ["M6", 61.24, 42.66], ["M6", 72.04, 42.66], ["M6", 82.84, 42.66], ["M6", 93.64, 42.66], ["M6", 104.44, 42.66], ["M6", 115.24, 42.66], ["M6", 126.04, 42.66], ["M6", 136.84, 42.66], ["M6", 147.64, 42.66], ["M6", 158.44, 42.66], ["M6", 169.24, 42.66], ["M6", 180.04, 42.66],
  ["M6", 7.24, 53.46], ["M6", 18.04, 53.46], ["M6", 28.84, 53.46], ["M6", 39.64, 53.46], ["M6", 50.44, 53.46], ["M6", 61.24, 53.46], ["M6", 72.04, 53.46], ["M6", 82.84, 53.46], ["M6", 93.64, 53.46], ["M6", 104.44, 53.46], ["M6", 115.24, 53.46], ["M6", 126.04, 53.46], ["M6", 136.84, 53.46], ["M6", 147.64, 53.46], ["M6", 158.44, 53.46], ["M6", 169.24, 53.46], ["M6", 180.04, 53.46],
  ["M6", 7.24, 64.26], ["M6", 18.04, 64.26], ["M6", 28.84, 64.26], ["M6", 39.64, 64.26], ["M6", 50.44, 64.26], ["M6", 61.24, 64.26], ["M6", 72.04, 64.26], ["M6", 82.84, 64.26], ["M6", 93.64, 64.26], ["M6", 104.44, 64.26], ["M6", 115.24, 64.26], ["M6", 126.04, 64.26], ["M6", 136.84, 64.26], ["M6", 147.64, 64.26], ["M6", 158.44, 64.26], ["M6", 169.24, 64.26], ["M6", 180.04, 64.26],
  ["M6", 7.24, 75.06], ["M6", 18.04, 75.06], ["M6", 28.84, 75.06], ["M6", 39.64, 75.06], ["M6", 50.44, 75.06], ["M6", 61.24, 75.06], ["M6", 72.04, 75.06], ["M6", 82.84, 75.06], ["M6", 93.64, 75.06], ["M6", 104.44, 75.06], ["M6", 115.24, 75.06], ["M6", 126.04, 75.06], ["M6", 136.84, 75.06], ["M6", 147.64, 75.06], ["M6", 158.44, 75.06], ["M6", 169.24, 75.06], ["M6", 180.04, 75.06],
  ["M6", 7.24, 85.86], ["M6", 18.04, 85.86], ["M6", 28.84, 85.86], ["M6", 39.64, 85.86], ["M6", 50.44, 85.86], ["M6", 61.24, 85.86], ["M6", 72.04, 85.86], ["M6", 82.84, 85.86], ["M6", 93.64, 85.86], ["M6", 104.44, 85.86], ["M6", 115.24, 85.86], ["M6", 126.04, 85.86], ["M6", 136.84, 85.86], ["M6", 147.64, 85.86], ["M6", 158.44, 85.86], ["M6", 169.24, 85.86], ["M6", 180.04, 85.86],
]
sources.VSS = [
  ["M6", 10.04, 15.66], ["M6", 20.84, 15.66], ["M6", 31.64, 15.66], ["M6", 42.44, 15.66], ["M6", 53.24, 15.66], ["M6", 64.04, 15.66], ["M6", 74.84, 15.66], ["M6", 85.64, 15.66], ["M6", 96.44, 15.66], ["M6", 107.24, 15.66], ["M6", 118.04, 15.66], ["M6", 128.84, 15.66], ["M6", 139.64, 15.66], ["M6", 150.44, 15.66], ["M6", 161.24, 15.66], ["M6", 172.04, 15.66], ["M6", 182.84, 15.66],
  ["M6", 10.04, 26.46], ["M6", 20.84, 26.46], ["M6", 31.64, 26.46], ["M6", 42.44, 26.46], ["M6", 53.24, 26.46], ["M6", 64.04, 26.46], ["M6", 74.84, 26.46], ["M6", 85.64, 26.46], ["M6", 96.44, 26.46], ["M6", 107.24, 26.46], ["M6", 118.04, 26.46], ["M6", 128.84, 26.46], ["M6", 139.64, 26.46], ["M6", 150.44, 26.46], ["M6", 161.24, 26.46], ["M6", 172.04, 26.46], ["M6", 182.84, 26.46],
  ["M6", 10.04, 37.26], ["M6", 20.84, 37.26], ["M6", 31.64, 37.26], ["M6", 42.44, 37.26], ["M6", 53.24, 37.26], ["M6", 64.04, 37.26], ["M6", 74.84, 37.26], ["M6", 85.64, 37.26], ["M6", 96.44, 37.26], ["M6", 107.24, 37.26], ["M6", 118.04, 37.26], ["M6", 128.84, 37.26], ["M6", 139.64, 37.26], ["M6", 150.44, 37.26], ["M6", 161.24, 37.26], ["M6", 172.04, 37.26], ["M6", 182.84, 37.26],
  ["M6", 10.04, 48.06], ["M6", 20.84, 48.06], ["M6", 31.64, 48.06], ["M6", 42.44, 48.06], ["M6", 53.24, 48.06], ["M6", 64.04, 48.06], ["M6", 74.84, 48.06], ["M6", 85.64, 48.06], ["M6", 96.44, 48.06], ["M6", 107.24, 48.06], ["M6", 118.04, 48.06], ["M6", 128.84, 48.06], ["M6", 139.64, 48.06], ["M6", 150.44, 48.06], ["M6", 161.24, 48.06], ["M6", 172.04, 48.06], ["M6", 182.84, 48.06],
  ["M6", 10.04, 58.86], ["M6", 20.84, 58.86], ["M6", 31.64, 58.86], ["M6", 42.44, 58.86], ["M6", 53.24, 58.86], ["M6", 64.04, 58.86], ["M6", 74.84, 58.86], ["M6", 85.64, 58.86], ["M6", 96.44, 58.86], ["M6", 107.24, 58.86], ["M6", 118.04, 58.86], ["M6", 128.84, 58.86], ["M6", 139.64, 58.86], ["M6", 150.44, 58.86], ["M6", 161.24, 58.86], ["M6", 172.04, 58.86], ["M6", 182.84, 58.86],
  ["M6", 10.04, 69.66], ["M6", 20.84, 69.66], ["M6", 31.64, 69.66], ["M6", 42.44, 69.66], ["M6", 53.24, 69.66], ["M6", 64.04, 69.66], ["M6", 74.84, 69.66], ["M6", 85.64, 69.66], ["M6", 96.44, 69.66], ["M6", 107.24, 69.66], ["M6", 118.04, 69.66], ["M6", 128.84, 69.66], ["M6", 139.64, 69.66], ["M6", 150.44, 69.66], ["M6", 161.24, 69.66], ["M6", 172.04, 69.66], ["M6", 182.84, 69.66],
  ["M6", 10.04, 80.46], ["M6", 20.84, 80.46], ["M6", 31.64, 80.46], ["M6", 42.44, 80.46], ["M6", 53.24, 80.46], ["M6", 64.04, 80.46], ["M6", 74.84, 80.46], ["M6", 85.64, 80.46], ["M6", 96.44, 80.46], ["M6", 107.24, 80.46], ["M6", 118.04, 80.46], ["M6", 128.84, 80.46], ["M6", 139.64, 80.46], ["M6", 150.44, 80.46], ["M6", 161.24, 80.46], ["M6", 172.04, 80.46], ["M6", 182.84, 80.46],
  ["M6", 10.04, 91.26], ["M6", 20.84, 91.26], ["M6", 31.64, 91.26], ["M6", 42.44, 91.26], ["M6", 53.24, 91.26], ["M6", 64.04, 91.26], ["M6", 74.84, 91.26], ["M6", 85.64, 91.26], ["M6", 96.44, 91.26], ["M6", 107.24, 91.26], ["M6", 118.04, 91.26], ["M6", 128.84, 91.26], ["M6", 139.64, 91.26], ["M6", 150.44, 91.26], ["M6", 161.24, 91.26], ["M6", 172.04, 91.26], ["M6", 182.84, 91.26],
]
