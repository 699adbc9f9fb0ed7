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

# supply fed at modelled bump sites on M9, each a 16 um pad over a strap of its own rail
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 15.0, 14.7], ["M9", 15.0, 20.7], ["M9", 15.0, 26.7], ["M9", 15.0, 56.1], ["M9", 15.0, 62.1],
  ["M9", 15.0, 68.1], ["M9", 15.0, 97.5], ["M9", 15.0, 103.5], ["M9", 15.0, 109.5], ["M9", 15.0, 138.9],
  ["M9", 15.0, 144.9], ["M9", 15.0, 150.9], ["M9", 15.0, 180.3], ["M9", 15.0, 186.3], ["M9", 15.0, 192.3],
  ["M9", 75.0, 14.7], ["M9", 75.0, 20.7], ["M9", 75.0, 26.7], ["M9", 75.0, 56.1], ["M9", 75.0, 62.1],
  ["M9", 75.0, 68.1], ["M9", 75.0, 97.5], ["M9", 75.0, 103.5], ["M9", 75.0, 109.5], ["M9", 75.0, 138.9],
  ["M9", 75.0, 144.9], ["M9", 75.0, 150.9], ["M9", 75.0, 180.3], ["M9", 75.0, 186.3], ["M9", 75.0, 192.3],
  ["M9", 135.0, 14.7], ["M9", 135.0, 20.7], ["M9", 135.0, 26.7], ["M9", 135.0, 56.1], ["M9", 135.0, 62.1],
  ["M9", 135.0, 68.1], ["M9", 135.0, 97.5], ["M9", 135.0, 103.5], ["M9", 135.0, 109.5], ["M9", 135.0, 138.9],
  ["M9", 135.0, 144.9], ["M9", 135.0, 150.9], ["M9", 135.0, 180.3], ["M9", 135.0, 186.3], ["M9", 135.0, 192.3],
  ["M9", 195.0, 14.7], ["M9", 195.0, 20.7], ["M9", 195.0, 26.7], ["M9", 195.0, 56.1], ["M9", 195.0, 62.1],
  ["M9", 195.0, 68.1], ["M9", 195.0, 97.5], ["M9", 195.0, 103.5], ["M9", 195.0, 109.5], ["M9", 195.0, 138.9],
  ["M9", 195.0, 144.9], ["M9", 195.0, 150.9], ["M9", 195.0, 180.3], ["M9", 195.0, 186.3], ["M9", 195.0, 192.3],
  ["M9", 255.0, 14.7], ["M9", 255.0, 20.7], ["M9", 255.0, 26.7], ["M9", 255.0, 56.1], ["M9", 255.0, 62.1],
  ["M9", 255.0, 68.1], ["M9", 255.0, 97.5], ["M9", 255.0, 103.5], ["M9", 255.0, 109.5], ["M9", 255.0, 138.9],
  ["M9", 255.0, 144.9], ["M9", 255.0, 150.9], ["M9", 255.0, 180.3], ["M9", 255.0, 186.3], ["M9", 255.0, 192.3],
]
sources.VSS = [
  ["M9", 45.0, 14.7], ["M9", 45.0, 20.7], ["M9", 45.0, 26.7], ["M9", 45.0, 56.1], ["M9", 45.0, 62.1],
  ["M9", 45.0, 68.1], ["M9", 45.0, 97.5], ["M9", 45.0, 103.5], ["M9", 45.0, 109.5], ["M9", 45.0, 138.9],
  ["M9", 45.0, 144.9], ["M9", 45.0, 150.9], ["M9", 45.0, 180.3], ["M9", 45.0, 186.3], ["M9", 45.0, 192.3],
  ["M9", 105.0, 14.7], ["M9", 105.0, 20.7], ["M9", 105.0, 26.7], ["M9", 105.0, 56.1], ["M9", 105.0, 62.1],
  ["M9", 105.0, 68.1], ["M9", 105.0, 97.5], ["M9", 105.0, 103.5], ["M9", 105.0, 109.5], ["M9", 105.0, 138.9],
  ["M9", 105.0, 144.9], ["M9", 105.0, 150.9], ["M9", 105.0, 180.3], ["M9", 105.0, 186.3], ["M9", 105.0, 192.3],
  ["M9", 165.0, 14.7], ["M9", 165.0, 20.7], ["M9", 165.0, 26.7], ["M9", 165.0, 56.1], ["M9", 165.0, 62.1],
  ["M9", 165.0, 68.1], ["M9", 165.0, 97.5], ["M9", 165.0, 103.5], ["M9", 165.0, 109.5], ["M9", 165.0, 138.9],
  ["M9", 165.0, 144.9], ["M9", 165.0, 150.9], ["M9", 165.0, 180.3], ["M9", 165.0, 186.3], ["M9", 165.0, 192.3],
  ["M9", 225.0, 14.7], ["M9", 225.0, 20.7], ["M9", 225.0, 26.7], ["M9", 225.0, 56.1], ["M9", 225.0, 62.1],
  ["M9", 225.0, 68.1], ["M9", 225.0, 97.5], ["M9", 225.0, 103.5], ["M9", 225.0, 109.5], ["M9", 225.0, 138.9],
  ["M9", 225.0, 144.9], ["M9", 225.0, 150.9], ["M9", 225.0, 180.3], ["M9", 225.0, 186.3], ["M9", 225.0, 192.3],
]
