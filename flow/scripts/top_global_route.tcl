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

# Route the tree's own nets without their non-default rules here, and give the rules back before the database is
# written; the trunk keeps its rule
# With the trunk's and the tree roots' double-width rules, three congestion passes had not ended after 20
# minutes, and took 3 minutes without them. The detailed router still routes those nets to their rules. Routed
# without its rule, the trunk read 20 ps slower at the south leaves and 15 ps faster at the north-west ones than
# on route 0bf790b9's wires, where the router led the double-spaced wires round the congested north-west corner:
# the registers there were clocked some 45 ps later than the global route foretold, which left 136 hold misses
# (93 of them in u_response_arbiter) and 301 setup misses in u_dispatch and u_lock_table that the repair here had
# not seen. The trunk's 28 nets now keep their spacing-only rule through the global route.
set clock_rules {}
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] ne "clock_trunk_spaced"} {
        lappend clock_rules $net $rule
        $net setNonDefaultRule NULL
    }
}

# Route with a bounded number of congestion passes
# With M6 halved over the partitions, twenty passes had not ended after 50 minutes. What the last pass leaves is
# counted here and cleared by the detailed router.
proc route_globally {args} {
    set report $::env(STAGE_DIR)/reports/congestion_[incr ::route_pass].rpt
    global_route -allow_congestion -critical_nets_percentage 0 \
        -congestion_iterations $::env(CONGESTION_ITERATIONS) -congestion_report_file $report {*}$args
    set ::congested 0
    set ::congestion_report $report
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
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp -skip_gate_cloning
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement

pin_access

# Leave VIA67 out of the router's default vias for the global route
# The router halves M6 over every block that obstructs M5, which is the whole core of each partition, because VIA67
# lands 54 nm of M6 along the track, more than 0.8 of the 64 nm pitch. That reserve stands for staggered via
# landings, which the M6 adjustment covers. The kit's LEF sets no OR_DEFAULT, so the other default vias are marked
# to keep every other layer's via, and the marks are removed before the database is written.
set default_vias {}
foreach via [[[ord::get_db] getTech] getVias] {
    if {[$via isDefault] && [$via getName] ne "VIA67"} {
        lappend default_vias [odb::dbStringProperty_create $via OR_DEFAULT ""]
    }
}
route_globally

# Repair again on the global route's wires
# After route 0bf790b9, slew read 674 pins over the limit at the slow corner, setup -122.1 ps and hold -34.9 ps at
# the fast corner, against -39.9 and -2.2 ps here on this stage's own wires after a clean repair on placement
# estimates: the nets that the route takes round the congested strips are longer than their placement estimate.
# The global route's parasitics are written to a SPEF and read back, so that every net that the repairs leave
# alone keeps them, the clock's among them, and a new or split net gets a placement estimate. With the global
# route's parasitics themselves the resizer routes each changed net again before its next move: repair_design
# took 20 minutes, and hold repair over 8,208 endpoints had made no step after 19 minutes. The incremental route
# is opened ahead of the repairs, so that it routes every net that they and detailed placement change.
# The estimator writes one file for each corner, named after it.
set grt_spef $::env(STAGE_DIR)/grt_repair.spef
estimate_parasitics -global_routing -spef_file $grt_spef
estimate_parasitics -placement
foreach corner {slow fast} {
    set file $::env(STAGE_DIR)/grt_repair_$corner.spef
    if {![file exists $file]} {
        error "global route: no SPEF written at $file"
    }
    read_spef -corner $corner $file
}
global_route -start_incremental
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp -skip_gate_cloning
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
set report $::env(STAGE_DIR)/reports/congestion_[incr ::route_pass].rpt
global_route -end_incremental -allow_congestion -congestion_report_file $report
# The incremental route's report lists the congestion along the nets that it routed, not the whole die's, so the
# stage's count stays the whole route's and this one is recorded beside it.
set ::incremental_congested 0
if {[file exists $report]} {
    set ::incremental_congested [regexp -all -line {violation type:} [exec cat $report]]
}
puts "Global route pass $::route_pass (incremental): $::incremental_congested congested cells along the nets routed again"
file delete {*}[glob $::env(STAGE_DIR)/grt_repair_*.spef]

# Every signal net of two pins or more needs a global route for the detailed router
set unguided {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![llength [$net getGuides]]} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided]} {
    error "global route: [llength $unguided] nets have no global route, for example [lrange $unguided 0 4]"
}
estimate_parasitics -global_routing
foreach property $default_vias {
    odb::dbProperty_destroy $property
}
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
puts $file "incremental_congested_cells $::incremental_congested"
close $file
if {$::congested} {
    puts "WARNING: global route left $::congested congested cells, see $::congestion_report"
}
