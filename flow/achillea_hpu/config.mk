# Achillea-HPU top level

export DESIGN_NAME = achillea_hpu
export PLATFORM    = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

# Synthesis
# The partitions are black boxes here. The front end still elaborates their RTL, which needs the SRAMs inside
# them as Liberty cells.
export VERILOG_FILES   = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export ADDITIONAL_LIBS = $(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeram7_64x256.lib fakeram_32x46.lib \
                             fakeram_256x128.lib fakeram7_256x34.lib)
export SYNTH_BLACKBOXES       = probe_lane insert_engine
export SDC_FILE               = $(PROJECT_DIR)/constraints/achillea_hpu_func.sdc
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/synth_scan_exclude.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1111
export CORNER                 = WC
# LVT, named first, gives the flops and clock buffers, and RVT the rest. SLVT is left out.
export ASAP7_USE_VT           = LVT RVT
export ADDER_MAP_FILE         =

# Cell views
# The platform adds the second Vt's LEF to this list.
export ADDITIONAL_LEFS =

# Partition views
# Written from each partition's routed database, slow corner for the flow
export PARTITION_LEFS = $(PROJECT_DIR)/build/probe_lane/views/probe_lane.lef \
                        $(PROJECT_DIR)/build/insert_engine/views/insert_engine.lef
export PARTITION_LIBS = $(PROJECT_DIR)/build/probe_lane/views/probe_lane_slow.lib \
                        $(PROJECT_DIR)/build/insert_engine/views/insert_engine_slow.lib
# The partitions' layouts come from their final stages and are merged into the top's GDS
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/probe_lane/final.gds $(PROJECT_DIR)/build/insert_engine/final.gds

# Floorplan
# The partition row takes its height from the partitions. Strips and channels are rounded to the grid on which
# the partitions stand. The strips and the front end are sized for the top's measured cell area, which is well
# over the planned figure, and they bring the outline to 2.2:1.
floorplan_SCRIPT   = top_floorplan.tcl
floorplan_OWN_SETTINGS = FRONT_END_WIDTH CHANNEL_WIDTH EAST_STRIP_WIDTH SOUTH_STRIP_HEIGHT NORTH_SPINE_HEIGHT
export CORE_MARGIN        = 1.08
export FRONT_END_WIDTH    = 36
export CHANNEL_WIDTH      = 8
export EAST_STRIP_WIDTH   = 8
export SOUTH_STRIP_HEIGHT = 20
export NORTH_SPINE_HEIGHT = 20

# Partitions
macros_SCRIPT = top_partitions.tcl
export MACRO_KEEPOUT = 1.08

# Pins
pins_SCRIPT = top_pins.tcl

# Taps and power grid
# M3 and M5 straps repeat the partitions' pitch in the top's own rows. M6 and M7 straps cover the die.
export TAP_DISTANCE      = 25
pdn_SCRIPT        = top_pdn.tcl
pdn_OWN_SETTINGS  = UPPER_STRAP_PITCH UPPER_STRAP_WIDTH PDN_MACRO_HALO M6_STRAP_PITCH M6_STRAP_WIDTH
export PDN_STRAP_PITCH   = 5.4
export UPPER_STRAP_PITCH = 10.8
export UPPER_STRAP_WIDTH = 0.544
export PDN_MACRO_HALO    = 0.54
export M6_STRAP_PITCH    = 7.2
export M6_STRAP_WIDTH    = 0.288

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan
# Chains 0 to 9 run through the partitions and are joined in the RTL. The top's own flops take chains 10 to 14
# in the core clock and chain 15 in the management clock.
export SCAN_CHAINS = 16
export SCAN_GROUPS = clk 10 5 mgmt_clk 15 1

# Placement
# Every unit is placed in a fence of its own. The lane pair merges stand in spine stations of SPINE_STATION_WIDTH
# beside the pins of the lane nearer their destination.
place_SCRIPT = top_place.tcl
export FLOW_SDC            = $(PROJECT_DIR)/constraints/achillea_hpu_flow.sdc
export PLACE_REGIONS       = top_regions.tcl
# Pass-through stage two stands in the front end's north corner, 40 um tall, and reaches only 6 um into the spine.
# Reaching 40 um east, the placer packed 336 of its cells into the spine at x 40 to 70 um, 156 of them in one 10 um
# square, and the router left its markers there.
place_OWN_SETTINGS = PASS_WEST_REACH PASS_CORNER_HEIGHT SPINE_STATION_WIDTH
place_OWN_FILES    = $(FLOW_SCRIPTS)/scan_terminals.tcl
export PASS_WEST_REACH     = 6
export PASS_CORNER_HEIGHT  = 40
export SPINE_STATION_WIDTH = 40
export PLACE_DENSITY       = 0.60
export NUM_CORES           = 6

# Threads of the late stages
# Each stage's result repeats at the thread count that made it, so the top pins its own.
cts_CORES   = 6
grt_CORES   = 8
route_init_CORES = 14
route_CORES = 14
final_CORES = 12

# Clock tree
# The top builds its own trunk along the north spine to the partitions' clock pins, and balances the tree of its
# own registers to the insertion delay that the partitions' views give.
cts_SCRIPT = top_cts.tcl

# Global routing
grt_SCRIPT = top_global_route.tcl
grt_OWN_FILES = $(FLOW_SCRIPTS)/scan_enable_tree.tcl
grt_OWN_SETTINGS = UPPER_ROUTING_LAYERS UPPER_ROUTING_ADJUSTMENT CONGESTION_ITERATIONS GRT_SLEW_MARGIN GRT_HOLD_MARGIN
# Margins of the repair on the global route's wires. Of route 0bf790b9's 136 hold misses at the fast corner, 131
# stood within 20 ps of hold here, but so did 8,299 endpoints in all, and the misses came from the north-west
# trunk's detour rather than from every path alike: the margin stays at 10 ps (689 endpoints), and the trunk now
# keeps its rule through the global route. Its worst slew read 575 ps against 521 ps here.
export GRT_SLEW_MARGIN = 20
export GRT_HOLD_MARGIN = 10
export UPPER_ROUTING_LAYERS     = M6 M7
export ROUTING_ADJUSTMENT       = 0.15
export UPPER_ROUTING_ADJUSTMENT = 0.05
export CONGESTION_ITERATIONS    = 10

# Detailed routing
# The router's passes are bounded so that the stage's time is. Over a global route with 10,747 congested cells the
# first pass left some 180,000 markers and each repair pass took about 50 minutes, so the top stopped after one
# repair pass. The merged top's global route leaves 55, and the router gets up to 20 passes.
# The whole route takes about five hours at 14 threads, so it runs as two stages with a database each, and a stop in
# the second keeps the first: route_init routes every net in the router's passes 0 to ROUTE_INIT_END_ITERATION, and
# the route stage goes on from its wires, where its passes 0 to 2 route only nets without wires and passes 3 to
# ROUTE_END_ITERATION follow the router's schedule. route_init therefore ends at pass 2, so that no pass of the
# schedule is made twice (passes 0 to 2 took 1 h 50 min of route_init a3a467e7's time in the router).
route_init_SCRIPT = top_route_init.tcl
route_init_OWN_SETTINGS = ROUTE_INIT_END_ITERATION
route_init_OWN_FILES = $(FLOW_SCRIPTS)/route.tcl
export ROUTE_INIT_END_ITERATION = 2
route_SCRIPT = top_route.tcl
route_OWN_SETTINGS = ROUTE_END_ITERATION ROUTE_RETRIES
route_OWN_FILES = $(FLOW_SCRIPTS)/route.tcl
export ROUTE_END_ITERATION = 20
# Restarts of the route stage after DRT-1231, each of which routes again from the first pass
export ROUTE_RETRIES = 10

# Repair on the routed database
# Slew, capacitance, setup and hold are repaired on the route's extracted wires, because placement estimates missed
# the routed clock and data wires (hold -30.2 ps at the fast corner after the first build's route). A clean-up step
# first routes the clock trunk again to a spacing-only rule, and the nets of the route stage's markers with it.
# After the repair, only the nets that it changed and the nets whose wires pass over a changed cell are routed
# again, with every other wire held. Started on every net, the router took as long as the route stage.
eco_SCRIPT = top_eco.tcl
eco_OWN_FILES = $(addprefix $(FLOW_SCRIPTS)/,top_eco_clean.tcl top_eco_repair.tcl top_eco_vt.tcl top_eco_finish.tcl \
                eco_round.tcl eco_extract.tcl)
eco_OWN_SETTINGS = ECO_SLEW_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_HOLD_BUFFER_PERCENT ECO_ROUTE_END_ITERATION \
                   ECO_ROUTE_ROUNDS ECO_REPAIR UPPER_ROUTING_LAYERS UPPER_ROUTING_ADJUSTMENT ROUTING_ADJUSTMENT CONGESTION_ITERATIONS \
                   ECO_VT ECO_VT_ROUNDS ECO_VT_SETUP_MARGIN ECO_VT_HOLD_GUARD ECO_VT_SETUP_GUARD
# The repair step is off: on route 0bf790b9 it met hold and reached func setup -13.5 ps at SS on placement
# estimates (709 slew buffers, 856 hold buffers, 473 cells resized), but the route of the 10,338 nets that it
# changed or that pass over a changed cell left 116,089 markers after the first pass (20 minutes), more than a
# route of every net. The stage is then the clean-up step alone, and the route's timing misses stay open.
export ECO_REPAIR              = 0
export ECO_SLEW_MARGIN         = 10
export ECO_SETUP_MARGIN        = 10
eco_CORES = 12
export ECO_HOLD_MARGIN         = 10
export ECO_HOLD_BUFFER_PERCENT = 5
# The threshold-voltage step swaps cells between RVT and LVT on the routed wires, which share their outline and
# pins, so no wire changes. A cell goes to LVT on a path that misses setup by less than ECO_VT_SETUP_MARGIN at SS
# only where its pins keep ECO_VT_HOLD_GUARD of hold slack at both corners, and to RVT on a path that misses hold
# only where they keep ECO_VT_SETUP_GUARD of setup slack. Values in ps.
export ECO_VT                  = 1
export ECO_VT_ROUNDS           = 6
export ECO_VT_SETUP_MARGIN     = 10
export ECO_VT_HOLD_GUARD       = 15
export ECO_VT_SETUP_GUARD      = 30
# The route after each step gets six passes: on the clean-up step the passes after the fifth took its markers only
# from 207 to 187, all where routed nets met held metal. One round: a second round that routed again the nets that
# the 187 markers name (160 nets) ended its six passes at 897 markers (3,099 after its first pass).
export ECO_ROUTE_END_ITERATION = 6
export ECO_ROUTE_ROUNDS        = 1
