# B0 routing of the changed nets

source $::env(FLOW_SCRIPTS)/load_corners.tcl

set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# Hold every net that still has its A0 wires as fixed metal
source $::env(FLOW_SCRIPTS)/hold_wires.tcl
lassign [hold_wires $block] held held_entries

# Route the changed nets globally with the A0 global route's settings
foreach layer {M2 M3 M4 M5 M6 M7} {
    if {$layer in $::env(UPPER_ROUTING_LAYERS)} {
        set_global_routing_layer_adjustment $layer $::env(UPPER_ROUTING_ADJUSTMENT)
    } else {
        set_global_routing_layer_adjustment $layer $::env(ROUTING_ADJUSTMENT)
    }
}
set default_vias {}
foreach via [[[ord::get_db] getTech] getVias] {
    if {[$via isDefault] && [$via getName] ne "VIA67"} {
        lappend default_vias [odb::dbStringProperty_create $via OR_DEFAULT ""]
    }
}
global_route -allow_congestion -critical_nets_percentage 0 -congestion_iterations $::env(CONGESTION_ITERATIONS) \
    -congestion_report_file $reports/congestion.rpt
foreach property $default_vias {
    odb::dbProperty_destroy $property
}

# Route the changed nets in detail
# The new nets cross the north-west corner, where the held A0 wires leave few free tracks. A repair pass there
# took 12 minutes at 4 threads and left as many markers as it found, so the passes are bounded as in the A0 route
# stage.
set drc_report $reports/route_drc.rpt
detailed_route -droute_end_iter $::env(B0_ROUTE_END_ITERATION) -output_drc $drc_report -verbose 1

# Give the held nets back as regular nets with their own wires
release_wires $held $held_entries

# Count the router's markers and the nets left open
set markers 0
if {[file exists $drc_report]} {
    set markers [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
}
set open_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend open_nets [$net getName]
    }
}
set file [open $reports/route.txt w]
puts $file "held_nets [expr {[llength $held] / 2}]"
puts $file "routed_nets [expr {[llength [split [string trim [exec cat [file dirname $::env(STAGE_INPUT)]/reports/rerouted_nets.txt]] \n]]}]"
puts $file "router_violations $markers"
puts $file "unrouted_nets [llength $open_nets]"
close $file
puts [exec cat $reports/route.txt]
if {[llength $open_nets]} {
    error "route: [llength $open_nets] net(s) without wires:\n[join [lrange $open_nets 0 20] \n]"
}

write_db $::env(STAGE_OUTPUT)

# Extract the wires for the stage's timing reports, after the database is written, because extraction drops
# the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/route.spef
