include = "signoff/bert_top.limits.toml"
design = "designs/bert_top.json"
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/top/synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bert_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bert_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "bert_lane"
lef = "build/lane/views/bert_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/views/bert_lane_SS.lib", typical = "build/lane/views/bert_lane_TT.lib", fast = "build/lane/views/bert_lane_FF.lib" }

[[macro]]
name = "bert_hub"
lef = "build/hub/views/bert_hub.lef"
gds = "build/hub/final.gds"
lib = { slow = "build/hub/views/bert_hub_SS.lib", typical = "build/hub/views/bert_hub_TT.lib", fast = "build/hub/views/bert_hub_FF.lib" }

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the port answers OKAY or SLVERR only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "address bits 1:0 are ignored, since every register is a whole 32-bit word"

[[crossing]]
scheme = "synchroniser"
from = ["timebase_sync"]
reason = "an outside pin with no clock, sampled by the two-stage synchronizer of the timebase"

# the shift mode is left out because every scan flop shifts there, so it is not searched
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each raw reset clears its own two-stage reset synchronizer at once and is released on that domain's clock"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches the chains after global placement, so the tied scan ports of the RTL are rewired there"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Supply fed at modelled bump sites on M9: each bump is a 16 um pad over the
# middle of one M9 strap of its own rail, fed at three points 6 um apart along
# it. The columns of each rail stand two strap pitches (43.2 um) apart, VDD
# from x = 7.47 um and VSS from x = 25.87 um, so that the rails alternate;
# each column has five bumps 41.4 um apart.
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 7.47, 14.7], ["M9", 7.47, 20.7], ["M9", 7.47, 26.7], ["M9", 7.47, 56.1], ["M9", 7.47, 62.1],
  ["M9", 7.47, 68.1], ["M9", 7.47, 97.5], ["M9", 7.47, 103.5], ["M9", 7.47, 109.5], ["M9", 7.47, 138.9],
  ["M9", 7.47, 144.9], ["M9", 7.47, 150.9], ["M9", 7.47, 180.3], ["M9", 7.47, 186.3], ["M9", 7.47, 192.3],
  ["M9", 50.67, 14.7], ["M9", 50.67, 20.7], ["M9", 50.67, 26.7], ["M9", 50.67, 56.1], ["M9", 50.67, 62.1],
  ["M9", 50.67, 68.1], ["M9", 50.67, 97.5], ["M9", 50.67, 103.5], ["M9", 50.67, 109.5], ["M9", 50.67, 138.9],
  ["M9", 50.67, 144.9], ["M9", 50.67, 150.9], ["M9", 50.67, 180.3], ["M9", 50.67, 186.3], ["M9", 50.67, 192.3],
  ["M9", 93.87, 14.7], ["M9", 93.87, 20.7], ["M9", 93.87, 26.7], ["M9", 93.87, 56.1], ["M9", 93.87, 62.1],
  ["M9", 93.87, 68.1], ["M9", 93.87, 97.5], ["M9", 93.87, 103.5], ["M9", 93.87, 109.5], ["M9", 93.87, 138.9],
  ["M9", 93.87, 144.9], ["M9", 93.87, 150.9], ["M9", 93.87, 180.3], ["M9", 93.87, 186.3], ["M9", 93.87, 192.3],
  ["M9", 137.07, 14.7], ["M9", 137.07, 20.7], ["M9", 137.07, 26.7], ["M9", 137.07, 56.1], ["M9", 137.07, 62.1],
  ["M9", 137.07, 68.1], ["M9", 137.07, 97.5], ["M9", 137.07, 103.5], ["M9", 137.07, 109.5], ["M9", 137.07, 138.9],
  ["M9", 137.07, 144.9], ["M9", 137.07, 150.9], ["M9", 137.07, 180.3], ["M9", 137.07, 186.3], ["M9", 137.07, 192.3],
  ["M9", 180.27, 14.7], ["M9", 180.27, 20.7], ["M9", 180.27, 26.7], ["M9", 180.27, 56.1], ["M9", 180.27, 62.1],
  ["M9", 180.27, 68.1], ["M9", 180.27, 97.5], ["M9", 180.27, 103.5], ["M9", 180.27, 109.5], ["M9", 180.27, 138.9],
  ["M9", 180.27, 144.9], ["M9", 180.27, 150.9], ["M9", 180.27, 180.3], ["M9", 180.27, 186.3], ["M9", 180.27, 192.3],
  ["M9", 223.47, 14.7], ["M9", 223.47, 20.7], ["M9", 223.47, 26.7], ["M9", 223.47, 56.1], ["M9", 223.47, 62.1],
  ["M9", 223.47, 68.1], ["M9", 223.47, 97.5], ["M9", 223.47, 103.5], ["M9", 223.47, 109.5], ["M9", 223.47, 138.9],
  ["M9", 223.47, 144.9], ["M9", 223.47, 150.9], ["M9", 223.47, 180.3], ["M9", 223.47, 186.3], ["M9", 223.47, 192.3],
  ["M9", 266.67, 14.7], ["M9", 266.67, 20.7], ["M9", 266.67, 26.7], ["M9", 266.67, 56.1], ["M9", 266.67, 62.1],
  ["M9", 266.67, 68.1], ["M9", 266.67, 97.5], ["M9", 266.67, 103.5], ["M9", 266.67, 109.5], ["M9", 266.67, 138.9],
  ["M9", 266.67, 144.9], ["M9", 266.67, 150.9], ["M9", 266.67, 180.3], ["M9", 266.67, 186.3], ["M9", 266.67, 192.3],
]
sources.VSS = [
  ["M9", 25.87, 14.7], ["M9", 25.87, 20.7], ["M9", 25.87, 26.7], ["M9", 25.87, 56.1], ["M9", 25.87, 62.1],
  ["M9", 25.87, 68.1], ["M9", 25.87, 97.5], ["M9", 25.87, 103.5], ["M9", 25.87, 109.5], ["M9", 25.87, 138.9],
  ["M9", 25.87, 144.9], ["M9", 25.87, 150.9], ["M9", 25.87, 180.3], ["M9", 25.87, 186.3], ["M9", 25.87, 192.3],
  ["M9", 69.07, 14.7], ["M9", 69.07, 20.7], ["M9", 69.07, 26.7], ["M9", 69.07, 56.1], ["M9", 69.07, 62.1],
  ["M9", 69.07, 68.1], ["M9", 69.07, 97.5], ["M9", 69.07, 103.5], ["M9", 69.07, 109.5], ["M9", 69.07, 138.9],
  ["M9", 69.07, 144.9], ["M9", 69.07, 150.9], ["M9", 69.07, 180.3], ["M9", 69.07, 186.3], ["M9", 69.07, 192.3],
  ["M9", 112.27, 14.7], ["M9", 112.27, 20.7], ["M9", 112.27, 26.7], ["M9", 112.27, 56.1], ["M9", 112.27, 62.1],
  ["M9", 112.27, 68.1], ["M9", 112.27, 97.5], ["M9", 112.27, 103.5], ["M9", 112.27, 109.5], ["M9", 112.27, 138.9],
  ["M9", 112.27, 144.9], ["M9", 112.27, 150.9], ["M9", 112.27, 180.3], ["M9", 112.27, 186.3], ["M9", 112.27, 192.3],
  ["M9", 155.47, 14.7], ["M9", 155.47, 20.7], ["M9", 155.47, 26.7], ["M9", 155.47, 56.1], ["M9", 155.47, 62.1],
  ["M9", 155.47, 68.1], ["M9", 155.47, 97.5], ["M9", 155.47, 103.5], ["M9", 155.47, 109.5], ["M9", 155.47, 138.9],
  ["M9", 155.47, 144.9], ["M9", 155.47, 150.9], ["M9", 155.47, 180.3], ["M9", 155.47, 186.3], ["M9", 155.47, 192.3],
  ["M9", 198.67, 14.7], ["M9", 198.67, 20.7], ["M9", 198.67, 26.7], ["M9", 198.67, 56.1], ["M9", 198.67, 62.1],
  ["M9", 198.67, 68.1], ["M9", 198.67, 97.5], ["M9", 198.67, 103.5], ["M9", 198.67, 109.5], ["M9", 198.67, 138.9],
  ["M9", 198.67, 144.9], ["M9", 198.67, 150.9], ["M9", 198.67, 180.3], ["M9", 198.67, 186.3], ["M9", 198.67, 192.3],
  ["M9", 241.87, 14.7], ["M9", 241.87, 20.7], ["M9", 241.87, 26.7], ["M9", 241.87, 56.1], ["M9", 241.87, 62.1],
  ["M9", 241.87, 68.1], ["M9", 241.87, 97.5], ["M9", 241.87, 103.5], ["M9", 241.87, 109.5], ["M9", 241.87, 138.9],
  ["M9", 241.87, 144.9], ["M9", 241.87, 150.9], ["M9", 241.87, 180.3], ["M9", 241.87, 186.3], ["M9", 241.87, 192.3],
  ["M9", 285.07, 14.7], ["M9", 285.07, 20.7], ["M9", 285.07, 26.7], ["M9", 285.07, 56.1], ["M9", 285.07, 62.1],
  ["M9", 285.07, 68.1], ["M9", 285.07, 97.5], ["M9", 285.07, 103.5], ["M9", 285.07, 109.5], ["M9", 285.07, 138.9],
  ["M9", 285.07, 144.9], ["M9", 285.07, 150.9], ["M9", 285.07, 180.3], ["M9", 285.07, 186.3], ["M9", 285.07, 192.3],
]
