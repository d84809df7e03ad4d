# Repair step of the top's eco stage: slew, capacitance, setup and hold on the clean-up step's database and wires,
# then the first route of what the repair changed
# Reads REPAIR_INPUT and REPAIR_SPEF, writes eco_1.odb and eco_1.rpt into the stage folder and its counts into
# reports/repair.txt.

set ::env(STAGE_INPUT) $::env(REPAIR_INPUT)
source $::env(FLOW_SCRIPTS)/load_corners.tcl
source $::env(FLOW_SCRIPTS)/backend_checks.tcl

set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# Read the clean-up step's extracted wires at both corners
# The resizer estimates the nets that it changes from placement. From the global routes it saw 1,000 and more pins
# missing from their nets' routes on the clean-up step's database (EST-0026), because the held-wire route clears
# the pins' access points and writes back only those of the pins that it routes, and it stopped (RSZ-0074). With
# the access points made again first (pin_access), setup repair crashed (signal 11) in its first move.
proc annotate {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
estimate_parasitics -placement
set route_spef $::env(REPAIR_SPEF)
annotate $route_spef

# Read the flow constraints against the built tree
# The wires are read again after the constraints, because a port load set later is timed wrongly until then.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
annotate $route_spef

# Write slack and failing endpoints under a label
proc report_slack {label} {
    set file [open $::reports/${label}_timing.txt w]
    foreach {check corner side} {setup slow max hold fast min hold slow min} {
        set scene [sta::find_scene $corner]
        set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        puts $file [format "%s_%s_wns_ps %.1f" $check $corner [expr {min($worst, 0.0)}]]
        puts $file [format "%s_%s_tns_ps %.1f" $check $corner $total]
    }
    puts $file "hold_failing_endpoints [sta::endpoint_violation_count min]"
    close $file
    puts "$label: [exec cat $::reports/${label}_timing.txt]"
}
report_slack before

# Record each instance and each routed net's pins, to find what the repair changes
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set instances_before [dict create]
foreach inst [$block getInsts] {
    dict set instances_before [$inst getName] \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set nets_before [$net getName] [net_pins $net]
}

# Repair slew, capacitance and fanout, then setup, then hold
# The hold repair keeps setup slack from getting worse. It stops with RSZ-0060 when it reaches its buffer limit,
# and the stage then goes on with the buffers placed so far, whose remaining misses the stage's reports give.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -skip_gate_cloning
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
                -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT)} message]} {
    if {![string match "*RSZ-0060*" $message] && ![string match "*Max buffer count*" $message]} {
        error $message
    }
    puts "hold repair stopped at its limit of $::env(ECO_HOLD_BUFFER_PERCENT)% new buffers"
}
report_slack repaired

# Sort instances into new, resized and moved
set changed [dict create]
set counts [dict create added 0 resized 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $instances_before $name]} {
        dict set changed $name 1
        dict incr counts added
    } elseif {[[$inst getMaster] getName] ne [lindex [dict get $instances_before $name] 0]} {
        dict set changed $name 1
        dict incr counts resized
    }
}

# Place the new and resized cells only
# Every other instance is locked while the placer runs, and gets its own status back afterwards.
foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $changed $name]} {
        $inst setPlacementStatus PLACED
    } else {
        $inst setPlacementStatus [lindex [dict get $instances_before $name] 2]
    }
}
global_connect

# Destroy the wires of every net whose pins changed or sit on a changed cell
set rerouted 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set name [$net getName]
    set dirty [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
            set dirty 1
            break
        }
    }
    if {$dirty} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
dict set counts wires_destroyed $rerouted

# Route again the nets whose wires on M1 and M2 (with the vias from them) pass over a new or resized cell, within
# 0.1 um of its outline, where they would block its pins' access. They keep their guides, and the detailed router
# routes them inside those.
source $::env(FLOW_SCRIPTS)/hold_wires.tcl
set changed_insts {}
foreach name [dict keys $changed] {
    lappend changed_insts [$block findInst $name]
}
set over [destroy_wires_in $block [inst_boxes $changed_insts [expr {[$block getDbUnitsPerMicron] / 10}]] {M1 M2}]
dict set counts wires_destroyed_over_cells [llength $over]
set file [open $reports/nets_over_cells.txt w]
puts $file [join $over \n]
close $file

# Route the changed nets globally, then in detail, with every other net's wires held as fixed metal
# Started on a database read from disk, the detailed router would route every net again, which takes as long as
# the route stage.
route_free_nets_globally $block $reports/eco_congestion.rpt
dict set counts first_round_markers [route_held $block $::env(STAGE_DIR)/eco_1 $::env(ECO_ROUTE_END_ITERATION)]
set file [open $reports/repair.txt w]
dict for {key value} $counts {
    puts $file "$key $value"
}
close $file
puts [exec cat $reports/repair.txt]
write_db $::env(STAGE_DIR)/eco_1.tmp.odb
file rename -force $::env(STAGE_DIR)/eco_1.tmp.odb $::env(STAGE_DIR)/eco_1.odb
