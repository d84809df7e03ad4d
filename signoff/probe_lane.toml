include = "signoff/probe_lane.limits.toml"
design = "designs/probe_lane.json"

[files]
synth = "build/probe_lane/synth.v"
odb = "build/probe_lane/final.odb"
gds = "build/probe_lane/final.gds"

# Staging and context macros
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/probe_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/probe_lane_shift.sdc"]

# Half-cycle budgets at the partition edge
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[power]
workload = "test=workload"
