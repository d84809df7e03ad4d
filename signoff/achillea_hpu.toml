include = "signoff/achillea_hpu.limits.toml"
design = "designs/achillea_hpu.json"
patience = 4

[files]
synth = "build/achillea_hpu/synth.v"
odb = "build/achillea_hpu/final.odb"
gds = "build/achillea_hpu/final.gds"

# Hardened partitions
[[macro]]
name = "probe_lane"
lef = "build/probe_lane/views/probe_lane.lef"
gds = "build/probe_lane/final.gds"
lib = { slow = "build/probe_lane/views/probe_lane_slow.lib", typical = "build/probe_lane/views/probe_lane_typical.lib", fast = "build/probe_lane/views/probe_lane_fast.lib" }

[[macro]]
name = "insert_engine"
lef = "build/insert_engine/views/insert_engine.lef"
gds = "build/insert_engine/final.gds"
lib = { slow = "build/insert_engine/views/insert_engine_slow.lib", typical = "build/insert_engine/views/insert_engine_typical.lib", fast = "build/insert_engine/views/insert_engine_fast.lib" }

# Macros inside the partitions
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/achillea_hpu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/achillea_hpu_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[power]
workload = "test=workload"
