# One route round of the top's eco stage, in a session of its own
# Reads ROUND_INPUT, frees every net with a wire within ROUND_WINDOW (um) of a marker in ROUND_MARKERS on any
# routing layer, routes those nets with every other net held, and writes ROUND_PREFIX.odb, .rpt and .log. A round's
# markers lie where routed nets meet held metal that the router may not move; freeing the held neighbours lets the
# next round move both.

set ::env(STAGE_INPUT) $::env(ROUND_INPUT)
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/hold_wires.tcl
set block [ord::get_db_block]

set window [expr {round($::env(ROUND_WINDOW) * [$block getDbUnitsPerMicron])}]
set freed [destroy_wires_in $block [marker_boxes $block $::env(ROUND_MARKERS) $window] \
               {M1 M2 M3 M4 M5 M6 M7 M8 M9}]
foreach name $freed {
    if {![llength [[$block findNet $name] getGuides]]} {
        error "route round: net $name has no global route guides"
    }
}
set file [open $::env(ROUND_PREFIX).nets w]
puts $file [join $freed \n]
close $file
set markers [route_held $block $::env(ROUND_PREFIX) $::env(ROUND_END_ITERATION)]
write_db $::env(ROUND_PREFIX).odb
puts "freed [llength $freed] nets, $markers markers"
