include = "signoff/delphos_vca.limits.toml"
design = "design.json"
# about 165,000 instances flat: each tool gets four times its default time
patience = 4

[files]
synth = "build/1_synth.v"
odb = "build/6_final.odb"
gds = "build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# the OCC controllers run on the free-running functional clocks in shift too
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "link_clk"
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# every port is driven by a mid-size buffer and loaded by a neighbour's input and wire
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# resets assert at once and are released in step with their own clock;
# capture holds them inactive
[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["link_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["cfg_rst_n"]
modes = ["func"]
input_ns = [0.0, 2.5]

# in capture the register port runs on the tester clock
[[timing.port]]
name = ["reg_*"]
modes = ["capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# in shift the tester drives and samples every port on scan_clk
[[timing.port]]
name = ["rx_*", "tx_*", "xbar_*", "reg_*", "*_rst_n"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# run-time views without the kit's clock-pin energies, which power.macro_mw
# replaces; make macro-views writes them
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
lib = "build/macros/fakeregfile_128x64.lib"

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]
lib = "build/macros/fakeram7_64x28.lib"

# the flow swaps every flop for its scan twin and stitches the chains after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# bumps over the M9 straps, three points along each
[power.sources]
VDD = [
  ["M9", 44.16, 20],
  ["M9", 44.16, 25],
  ["M9", 44.16, 30],
  ["M9", 84.16, 20],
  ["M9", 84.16, 25],
  ["M9", 84.16, 30],
  ["M9", 124.16, 20],
  ["M9", 124.16, 25],
  ["M9", 124.16, 30],
  ["M9", 164.16, 20],
  ["M9", 164.16, 25],
  ["M9", 164.16, 30],
  ["M9", 204.16, 20],
  ["M9", 204.16, 25],
  ["M9", 204.16, 30],
  ["M9", 244.16, 20],
  ["M9", 244.16, 25],
  ["M9", 244.16, 30],
  ["M9", 284.16, 20],
  ["M9", 284.16, 25],
  ["M9", 284.16, 30],
  ["M9", 44.16, 60],
  ["M9", 44.16, 65],
  ["M9", 44.16, 70],
  ["M9", 84.16, 60],
  ["M9", 84.16, 65],
  ["M9", 84.16, 70],
  ["M9", 124.16, 60],
  ["M9", 124.16, 65],
  ["M9", 124.16, 70],
  ["M9", 164.16, 60],
  ["M9", 164.16, 65],
  ["M9", 164.16, 70],
  ["M9", 204.16, 60],
  ["M9", 204.16, 65],
  ["M9", 204.16, 70],
  ["M9", 244.16, 60],
  ["M9", 244.16, 65],
  ["M9", 244.16, 70],
  ["M9", 284.16, 60],
  ["M9", 284.16, 65],
  ["M9", 284.16, 70],
  ["M9", 44.16, 100],
  ["M9", 44.16, 105],
  ["M9", 44.16, 110],
  ["M9", 84.16, 100],
  ["M9", 84.16, 105],
  ["M9", 84.16, 110],
  ["M9", 124.16, 100],
  ["M9", 124.16, 105],
  ["M9", 124.16, 110],
  ["M9", 164.16, 100],
  ["M9", 164.16, 105],
  ["M9", 164.16, 110],
  ["M9", 204.16, 100],
  ["M9", 204.16, 105],
  ["M9", 204.16, 110],
  ["M9", 244.16, 100],
  ["M9", 244.16, 105],
  ["M9", 244.16, 110],
  ["M9", 284.16, 100],
  ["M9", 284.16, 105],
  ["M9", 284.16, 110],
]
VSS = [
  ["M9", 24.16, 20],
  ["M9", 24.16, 25],
  ["M9", 24.16, 30],
  ["M9", 64.16, 20],
  ["M9", 64.16, 25],
  ["M9", 64.16, 30],
  ["M9", 104.16, 20],
  ["M9", 104.16, 25],
  ["M9", 104.16, 30],
  ["M9", 144.16, 20],
  ["M9", 144.16, 25],
  ["M9", 144.16, 30],
  ["M9", 184.16, 20],
  ["M9", 184.16, 25],
  ["M9", 184.16, 30],
  ["M9", 224.16, 20],
  ["M9", 224.16, 25],
  ["M9", 224.16, 30],
  ["M9", 264.16, 20],
  ["M9", 264.16, 25],
  ["M9", 264.16, 30],
  ["M9", 304.16, 20],
  ["M9", 304.16, 25],
  ["M9", 304.16, 30],
  ["M9", 24.16, 60],
  ["M9", 24.16, 65],
  ["M9", 24.16, 70],
  ["M9", 64.16, 60],
  ["M9", 64.16, 65],
  ["M9", 64.16, 70],
  ["M9", 104.16, 60],
  ["M9", 104.16, 65],
  ["M9", 104.16, 70],
  ["M9", 144.16, 60],
  ["M9", 144.16, 65],
  ["M9", 144.16, 70],
  ["M9", 184.16, 60],
  ["M9", 184.16, 65],
  ["M9", 184.16, 70],
  ["M9", 224.16, 60],
  ["M9", 224.16, 65],
  ["M9", 224.16, 70],
  ["M9", 264.16, 60],
  ["M9", 264.16, 65],
  ["M9", 264.16, 70],
  ["M9", 304.16, 60],
  ["M9", 304.16, 65],
  ["M9", 304.16, 70],
  ["M9", 24.16, 100],
  ["M9", 24.16, 105],
  ["M9", 24.16, 110],
  ["M9", 64.16, 100],
  ["M9", 64.16, 105],
  ["M9", 64.16, 110],
  ["M9", 104.16, 100],
  ["M9", 104.16, 105],
  ["M9", 104.16, 110],
  ["M9", 144.16, 100],
  ["M9", 144.16, 105],
  ["M9", 144.16, 110],
  ["M9", 184.16, 100],
  ["M9", 184.16, 105],
  ["M9", 184.16, 110],
  ["M9", 224.16, 100],
  ["M9", 224.16, 105],
  ["M9", 224.16, 110],
  ["M9", 264.16, 100],
  ["M9", 264.16, 105],
  ["M9", 264.16, 110],
  ["M9", 304.16, 100],
  ["M9", 304.16, 105],
  ["M9", 304.16, 110],
]
