# Top global routing

source $::env(FLOW_SCRIPTS)/load_corners.tcl
source $::env(FLOW_SCRIPTS)/backend_checks.tcl

set reports $::env(STAGE_DIR)/reports
file mkdir $reports

estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# Rebuild the buffering of scan_en as a tree
# Repair at placement had strung its fan-out along one chain of some sixty large buffers, which the route made
# 5.7 ns long against the 5 ns of scan shift. On the tree stage's database the tree's paths read about 0.6 ns.
source $::env(FLOW_SCRIPTS)/scan_enable_tree.tcl
set scan_enable_buffers [build_scan_enable_tree]
puts "scan_en tree: [llength $scan_enable_buffers] buffers"

# Space the M6 tracks at 68 nm instead of 64
# The global router halves a layer's capacity wherever the layer below it is obstructed, if that layer's default
# via is wider than 0.8 of its track pitch (a "transition layer"). M6's default via is 54 nm wide, so at a 64 nm
# pitch M6 counts as one, and over each partition, whose abstract blocks M5 over its whole outline, the router kept
# about a third of M6's tracks (2.01 million M6 resources over the die). Nothing reaches down into a partition
# from M6, so the reduction only pushed the top's east-west wires into the strips. At 68 nm the ratio is 0.79:
# the die has 3.15 million M6 resources, for 6% fewer tracks where nothing is blocked, and a global route of the
# tree stage's database without congestion passes left 32,852 units of overflow instead of 83,377. The pitch keeps
# 36 nm between M6 wires, above the 32 nm that the layer's rules ask.
set m6 [[[ord::get_db] getTech] findLayer M6]
set m6_grid [[ord::get_db_block] findTrackGrid $m6]
set m6_x [$m6_grid getGridPatternX 0]
set m6_y [$m6_grid getGridPatternY 0]
odb::dbTrackGrid_destroy $m6_grid
set m6_grid [odb::dbTrackGrid_create [ord::get_db_block] $m6]
$m6_grid addGridPatternX {*}$m6_x
set m6_pitch [ord::microns_to_dbu $::env(M6_TRACK_PITCH)]
set die [[ord::get_db_block] getDieArea]
set m6_count [expr {([$die yMax] - [lindex $m6_y 0]) / $m6_pitch + 1}]
$m6_grid addGridPatternY [lindex $m6_y 0] $m6_count $m6_pitch
puts "M6 tracks: [lindex $m6_y 1] at [lindex $m6_y 2] nm replaced by $m6_count at $m6_pitch"

# Keep a smaller reserve on the layers over the partitions
# M6 and M7 are the only layers that cross a partition, and they carry long straight wires with no pin access
# beneath them, so they need less room for the detailed router than the layers of the strips. Each layer is set
# on its own, because a setting for the whole range overrides the single layers.
foreach layer {M2 M3 M4 M5 M6 M7} {
    if {$layer in $::env(UPPER_ROUTING_LAYERS)} {
        set_global_routing_layer_adjustment $layer $::env(UPPER_ROUTING_ADJUSTMENT)
    } else {
        set_global_routing_layer_adjustment $layer $::env(ROUTING_ADJUSTMENT)
    }
}

# Route the clock nets without their non-default rules here, and give the rules back before the database is written
# With the trunk's and the tree roots' double-width rules, three congestion passes had not ended after 20
# minutes, and took 3 minutes without them. The detailed router still routes those nets to their rules.
set clock_rules {}
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend clock_rules $net $rule
        $net setNonDefaultRule NULL
    }
}

# Route with a bounded number of congestion passes
# With M6 at its default pitch, twenty passes had not ended after 50 minutes. What the last pass leaves is counted
# here and cleared by the detailed router.
proc route_globally {args} {
    set report $::env(STAGE_DIR)/reports/congestion_[incr ::route_pass].rpt
    global_route -allow_congestion -critical_nets_percentage 0 \
        -congestion_iterations $::env(CONGESTION_ITERATIONS) -congestion_report_file $report {*}$args
    set ::congested 0
    if {[file exists $report]} {
        set ::congested [regexp -all -line {violation type:} [exec cat $report]]
    }
    puts "Global route pass $::route_pass: $::congested congested cells"
}
set ::route_pass 0

# Repair slew, capacitance, setup and hold ahead of the route
# The repairs read placement parasitics and come before the one global route. With global-route parasitics, each
# repeater rerouted its net and the congested cells around it, and repair_design had not ended after 25 minutes.
# With the route made first, the incremental update crashed in detailed placement (signal 11 in addDirtyNet). No
# repeater spacing is forced, because a repeater halfway along most top wires would stand over a partition,
# further from a legal site than detailed placement moves a cell.
estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement

pin_access
route_globally
global_connect
foreach {net rule} $clock_rules {
    $net setNonDefaultRule $rule
}

# Stage checks
check_placement -verbose
check_macros
check_supplies
check_test_enables
check_constraints $::env(STAGE_DIR)/check_setup.txt
count_cells $reports

write_db $::env(STAGE_OUTPUT)

# Congestion map
set ::image_path $reports/congestion.png
gui::show "source $::env(FLOW_SCRIPTS)/save_congestion.tcl" false

# Record the overflow that the last pass left, which the detailed router must clear
set file [open $reports/global_route.txt w]
puts $file "congested_cells $::congested"
close $file
if {$::congested} {
    puts "WARNING: global route left $::congested congested cells, see $reports/congestion_$::route_pass.rpt"
}
