# Top global routing

# Keep a smaller reserve on the layers over the partitions
# M6 and M7 are the only layers that cross a partition, and they carry long straight wires with no pin access
# beneath them, so they need less room for the detailed router than the layers of the strips. The shared script
# sets one reserve for every layer, so each of its settings is followed by the one for these layers.
rename set_global_routing_layer_adjustment set_layer_reserve
proc set_global_routing_layer_adjustment {layers adjustment} {
    set_layer_reserve $layers $adjustment
    foreach layer $::env(UPPER_ROUTING_LAYERS) {
        set_layer_reserve $layer $::env(UPPER_ROUTING_ADJUSTMENT)
    }
}

# Drop the shared script's repeater spacing
# A repeater every 60 um would stand over a partition on most top wires, further from a legal site than detailed
# placement moves a cell. The length that placement's repair chose is kept.
rename repair_design repair_design_all
proc repair_design {args} {
    set index [lsearch $args -max_wire_length]
    if {$index >= 0} {
        set args [lreplace $args $index [expr {$index + 1}]]
    }
    repair_design_all {*}$args
}

source $::env(FLOW_SCRIPTS)/global_route.tcl
