# First step of the top's eco stage: route the clock trunk to a spacing-only rule and route again the nets of the
# route stage's markers, with every other net held as fixed metal
# The trunk's rule of double width and spacing left 202 of the route stage's 233 markers as Rect Only on M4 to M6:
# where a wide wire ends in a via whose landing is narrower, or where the router joins a narrow pin-access segment to
# it, the union of the shapes is no rectangle, which the kit forbids on those layers. With the default width and
# double spacing the trunk keeps its neighbours' coupling down and is drawn in rectangles only. This step comes ahead
# of the timing repair, so that the repair reads the trunk's new wires from their extraction. The tree stage now
# gives the trunk that rule from the start; on such a database this step routes the markers' nets alone.
# Writes clean_1.odb and clean_1.rpt into the stage folder, and its counts into reports/clean.txt.

source $::env(FLOW_SCRIPTS)/load_corners.tcl
source $::env(FLOW_SCRIPTS)/hold_wires.tcl

set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
set counts [dict create]

# Give the trunk nets the spacing-only rule, where the tree still gave them double width
# The tree stage now gives the trunk the spacing-only rule itself; a database whose trunk has neither rule is an error.
set rerouted [dict create]
set spaced 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    if {[$rule getName] eq "clock_trunk"} {
        if {[$block findNonDefaultRule clock_trunk_spaced] eq "NULL"} {
            create_ndr -name clock_trunk_spaced -spacing {M4:M5 0.048 M6:M7 0.064}
        }
        assign_ndr -ndr clock_trunk_spaced -net [$net getName]
        dict set rerouted [$net getName] trunk
    } elseif {[$rule getName] eq "clock_trunk_spaced"} {
        incr spaced
    }
}
dict set counts trunk_nets [dict size $rerouted]
dict set counts trunk_nets_spaced_at_tree $spaced
if {[dict size $rerouted] == 0 && $spaced == 0} {
    error "eco clean-up: no net has a clock trunk rule"
}

# Route again every net that the route stage's markers name
# Freeing every net within 1 um of the markers as well (5,400 nets) gave 31,951 markers after the first pass and
# 17,966 after the second, at 11 minutes a pass; the markers' own nets alone gave 1,719 and 691.
set route_drc [file dirname $::env(STAGE_INPUT)]/reports/route_drc.rpt
dict set counts route_markers [regexp -all -line {^\s*violation type:} [exec cat $route_drc]]
foreach name [marker_nets $block $route_drc] {
    if {![dict exists $rerouted $name]} {
        dict set rerouted $name marker
    }
}
foreach name [dict keys $rerouted] {
    set net [$block findNet $name]
    if {![llength [$net getGuides]]} {
        error "eco clean-up: net $name has no global route guides"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
dict set counts nets_rerouted [dict size $rerouted]
set file [open $reports/clean_nets.txt w]
dict for {name reason} $rerouted {
    puts $file "$name $reason"
}
close $file

# Route those nets with the rest held
dict set counts router_violations [route_held $block $::env(STAGE_DIR)/clean_1 $::env(ECO_ROUTE_END_ITERATION)]
set file [open $reports/clean.txt w]
dict for {key value} $counts {
    puts $file "$key $value"
}
close $file
puts [exec cat $reports/clean.txt]
write_db $::env(STAGE_DIR)/clean_1.tmp.odb
file rename -force $::env(STAGE_DIR)/clean_1.tmp.odb $::env(STAGE_DIR)/clean_1.odb
