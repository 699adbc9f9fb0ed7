include = "signoff/bert_hub.limits.toml"
design = "designs/bert_hub.json"

[files]
synth = "build/hub/synth.v"
odb = "build/hub/final.odb"
gds = "build/hub/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bert_hub.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bert_hub.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# the bench runs the whole design, so the lanes' SRAM needs its model too
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# the hub's own register port, where the top's bridge would not see a stray acknowledge
[[extra_bench]]
top = "hub_port_tb"
files = ["tb/bert_tb_pkg.sv", "tb/hub_port_tb.sv"]
plusargs = ["+test=register_port"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches the chains after global placement, so the tied scan ports of the RTL are rewired there"

[power]
workload = "test=workload"

# port budgets from the integration notes, against the mean clock arrival at the port registers

[[timing.port]]
name = ["core_reset"]
modes = ["func"]
input_ns = [0.0, 0.61]

[[timing.port]]
name = ["reg_*", "timebase*", "trigger_in", "readout_*"]
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]

[[timing.port]]
name = ["lane*", "bank*", "scan_in*", "scan_out*"]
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
