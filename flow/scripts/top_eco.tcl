# Top repair on the routed database

source $::env(FLOW_SCRIPTS)/load_corners.tcl
source $::env(FLOW_SCRIPTS)/backend_checks.tcl

set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# Read the route stage's extracted wires at both corners
# The resizer estimates the nets that it changes from the global routes, which are loaded first.
proc annotate {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
estimate_parasitics -global_routing
set route_spef [file rootname $::env(STAGE_INPUT)].spef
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
global_route -start_incremental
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

# Route the changed nets globally, then hold every other net's wires as fixed metal
# Started on a database read from disk, the detailed router would route every net again, which takes as long as
# the route stage. The markers that the route stage left therefore stay.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt
source $::env(FLOW_SCRIPTS)/hold_wires.tcl
lassign [hold_wires $block] held held_entries
dict set counts wires_held [expr {[llength $held] / 2}]

# The router can stop on a pin without an access point (DRT-1231). A routed net there loses its wire too and the
# route is run again. A held net's pin there stops the stage.
set drc_report $reports/eco_drc.rpt
for {set attempt 1} {1} {incr attempt} {
    set route_log $::env(STAGE_DIR)/eco_route_$attempt.log
    if {![catch {tee -file $route_log [list detailed_route -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) \
                                           -output_drc $drc_report -verbose 1]} message]} {
        break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [exec cat $route_log]]
    if {![llength $pins] || $attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
        error "detailed route: $message"
    }
    foreach {line pin} $pins {
        set iterm [$block findITerm $pin]
        set net [expr {$iterm ne "NULL" ? [$iterm getNet] : [[$block findBTerm $pin] getNet]}]
        if {[$net isSpecial]} {
            error "detailed route: $pin of held net [$net getName] has no access point"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "DRT-1231 on $pin: net [$net getName] is routed again"
    }
}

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
dict set counts router_violations $markers
dict set counts unrouted_nets [llength $open_nets]
set file [open $reports/eco.txt w]
dict for {key value} $counts {
    puts $file "$key $value"
}
close $file
puts [exec cat $reports/eco.txt]
if {[llength $open_nets]} {
    error "eco: [llength $open_nets] net(s) without wires:\n[join [lrange $open_nets 0 20] \n]"
}

# Stage checks
check_placement -verbose
check_macros
check_supplies
check_test_enables
count_cells $reports

write_db $::env(STAGE_OUTPUT)

# Extract the wires for the stage's timing reports, after the database is written, because extraction drops
# the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/eco.spef
