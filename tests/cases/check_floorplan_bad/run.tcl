# Floorplan check on a bad lane

# The lane below has one fault of each kind that the check looks for: the west staging macros keep their
# pins on the west edge (R0 and MX), a memory-port pin stands on the north edge, flop2 sits inside a macro
# keep-out, flop3 is on no chain, and the outline records a starting utilization of 38%.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_32x46.lef
read_def [file join [file dirname [info script]] lane.def]

set block [ord::get_db_block]
set core [odb::Rect]
$core init 1080 1080 96984 206280
$block setCoreArea $core
odb::dbDoubleProperty_create $block hpu_start_utilization 38.0

array set ::env {
    DESIGN_NAME probe_lane
    MAX_ROUTING_LAYER M5
    CORE_UTILIZATION 46
    MACRO_KEEPOUT 2.16
    STAGING_CHANNEL 20
}
source $::env(PROJECT_DIR)/scripts/check_floorplan.tcl
