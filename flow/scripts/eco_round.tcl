# One route round of the top's eco stage, in a session of its own
# Reads ROUND_INPUT, routes again every net that a marker in ROUND_MARKERS names, with every other net held, and
# writes ROUND_PREFIX.odb, .rpt and .log.

set ::env(STAGE_INPUT) $::env(ROUND_INPUT)
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/hold_wires.tcl
set block [ord::get_db_block]

set freed [marker_nets $block $::env(ROUND_MARKERS)]
foreach name $freed {
    set net [$block findNet $name]
    if {![llength [$net getGuides]]} {
        error "route round: net $name has no global route guides"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set file [open $::env(ROUND_PREFIX).nets w]
puts $file [join $freed \n]
close $file
set markers [route_held $block $::env(ROUND_PREFIX) $::env(ROUND_END_ITERATION)]
write_db $::env(ROUND_PREFIX).tmp.odb
file rename -force $::env(ROUND_PREFIX).tmp.odb $::env(ROUND_PREFIX).odb
puts "freed [llength $freed] nets, $markers markers"
