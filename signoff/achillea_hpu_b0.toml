include = "signoff/achillea_hpu.limits.toml"
design = "designs/achillea_hpu.json"
patience = 4

# B0 keeps the A0 netlist from synthesis: the ECO adds repeaters and resizes cells on the routed database
[files]
synth = "build/achillea_hpu/synth.v"
odb = "build/b0/final.odb"
gds = "build/b0/final.gds"

# The A0 top database that B0 starts from, as make built it
# pin_order is not kept: pins holds the shape of every other pin, and pin_order would also count scan_en, whose
# western neighbour on the north edge is now pt_out_valid.
[frozen]
start = "build/achillea_hpu/final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "outline"]
except = ["pt_out_*"]
reason = "B0 moves the pass-through exit (pt_out_*) to the west end of the north edge"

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

# Ports that the top leaves unread
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port addresses 32-bit words, and the interface gives reg_addr as a byte address whose bits [1:0] are ignored (interface, register port)"

# Modes, from the B0 copy of the constraints
[[mode]]
name = "func"
sdc = ["build/b0/constraints/achillea_hpu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/b0/constraints/achillea_hpu_shift.sdc"]

# Clock-domain crossings
# The register port's four-phase handshake crosses between mgmt_clk and clk. Both resets come in asynchronously.
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_q"]
to = ["u_register_port.u_request_sync.meta_q"]
reason = "register port request, captured on the management side and synchronized into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.core_ack_q"]
reason = "register port acknowledge, from the core clock back to the management side"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.access_word", "u_register_port.access_wdata", "u_register_port.access_write"]
reason = "address, write data and direction captured in management registers with the request; they load only at an edge that finds the captured request low and hold until the next request, and the core reads them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_rdata_q"]
to = ["u_register_port.reg_rdata"]
reason = "read data held in the core from before core_ack_q rises until the request falls; the management side loads it only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.held_q", "u_core_reset_sync.meta_q"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["mgmt_rst_n"]
to = ["u_mgmt_core_reset_sync.held_q", "u_mgmt_core_reset_sync.meta_q", "u_mgmt_reset_sync.held_q", "u_mgmt_reset_sync.meta_q"]
reason = "management reset, released through a synchronizer in each clock"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[power]
workload = "test=workload"

# B0 port budget of the rank memory ports
[[timing.port]]
name = ["rank*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
