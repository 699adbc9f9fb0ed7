include = "signoff/bert_lane.limits.toml"
design = "designs/bert_lane.json"

[files]
synth = "build/lane/synth.v"
odb = "build/lane/final.odb"
gds = "build/lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bert_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bert_lane.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# the bench runs the whole design, so the hub's SRAM needs its model too
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches the chains after global placement, so the tied scan ports of the RTL are rewired there"

[power]
workload = "test=workload"

# port budgets from the integration notes, against the mean clock arrival at the port registers

[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.0, 0.66]

[[timing.port]]
name = ["core_reset"]
modes = ["func"]
input_ns = [0.0, 0.61]

[[timing.port]]
name = ["reg_*", "snapshot", "lane_trigger"]
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]

[[timing.port]]
name = ["bank_*", "lane_field*", "lane_marker", "lane_realign", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.51]
output_ns = [0.0, 0.51]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
