# First step of the B0 route: global route of the changed nets and their first detailed route
# Writes route_1.odb and route_1.rpt into the stage folder.

source $::env(FLOW_SCRIPTS)/load_corners.tcl

set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# Hold every net that still has its A0 wires as fixed metal, for the global route of the changed nets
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

# Give the held nets back, with their own wires and guides, before the detailed route
release_wires $held $held_entries

# Route the changed nets in detail with every other net held
# The new nets cross the north-west corner, where the held A0 wires leave few free tracks. On final efb0f1ae the
# held-wire route left 21,274 markers there after its passes; new cells stood under held wires, whose nets b0_eco.tcl
# now routes again.
route_held $block $::env(STAGE_DIR)/route_1 $::env(B0_ROUTE_END_ITERATION)
write_db $::env(STAGE_DIR)/route_1.tmp.odb
file rename -force $::env(STAGE_DIR)/route_1.tmp.odb $::env(STAGE_DIR)/route_1.odb
