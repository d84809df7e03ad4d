# Top repair on the routed database
# Each step runs in a session of its own at this session's thread count, because the detailed router runs once in
# a session (hold_wires.tcl, route_held):
#   1. top_eco_clean.tcl routes the clock trunk again to a spacing-only rule, with the nets of the route stage's
#      markers, and rounds of eco_round.tcl free and route the nets near the markers left;
#   2. eco_extract.tcl extracts the result, and top_eco_repair.tcl repairs slew, capacitance, setup and hold on
#      those wires and routes what it changed, and again rounds of eco_round.tcl follow;
#   3. top_eco_finish.tcl counts, checks and writes the stage's database and wires.

source $::env(FLOW_SCRIPTS)/hold_wires.tcl
set dir $::env(STAGE_DIR)
file mkdir $dir/reports

proc run_session {script log} {
    puts "== eco: $script"
    exec openroad -exit -no_init -no_splash -threads [ord::thread_count] $::env(FLOW_SCRIPTS)/$script >& $log
    puts [exec tail -3 $log]
}

run_session top_eco_clean.tcl $dir/clean.log
set last [route_rounds $dir/clean $::env(ECO_ROUTE_ROUNDS) $::env(ECO_MARKER_WINDOW) $::env(ECO_ROUTE_END_ITERATION)]

set ::env(EXTRACT_INPUT) $dir/clean_$last.odb
set ::env(EXTRACT_OUTPUT) $dir/clean.spef
run_session eco_extract.tcl $dir/clean_extract.log

set ::env(REPAIR_INPUT) $dir/clean_$last.odb
set ::env(REPAIR_SPEF) $dir/clean.spef
run_session top_eco_repair.tcl $dir/repair.log
set last [route_rounds $dir/eco $::env(ECO_ROUTE_ROUNDS) $::env(ECO_MARKER_WINDOW) $::env(ECO_ROUTE_END_ITERATION)]

set ::env(FINISH_INPUT) $dir/eco_$last.odb
set ::env(FINISH_MARKERS) $dir/eco_$last.rpt
set ::env(FINISH_ROUNDS) $last
run_session top_eco_finish.tcl $dir/finish.log
