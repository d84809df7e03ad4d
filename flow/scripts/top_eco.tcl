# Top repair on the routed database
# Each step runs in a session of its own at this session's thread count, because the detailed router runs once in
# a session (hold_wires.tcl, route_held):
#   1. top_eco_clean.tcl routes the clock trunk again to a spacing-only rule, with the nets of the route stage's
#      markers, and rounds of eco_round.tcl route again the nets that the markers left name;
#   2. eco_extract.tcl extracts the result, and top_eco_repair.tcl repairs slew, capacitance, setup and hold on
#      those wires and routes what it changed, and again rounds of eco_round.tcl follow;
#   3. top_eco_finish.tcl counts, checks and writes the stage's database and wires.
# Step 2 runs only with ECO_REPAIR set to 1.

source $::env(FLOW_SCRIPTS)/hold_wires.tcl
set dir $::env(STAGE_DIR)
file mkdir $dir/reports

# A step whose output is already in the stage folder, from a stopped run of the same key, is not run again
proc run_session {script log output} {
    if {[file exists $output]} {
        puts "== eco: $script done before"
        return
    }
    puts "== eco: $script"
    exec openroad -exit -no_init -no_splash -threads [ord::thread_count] $::env(FLOW_SCRIPTS)/$script >& $log
    puts [exec tail -3 $log]
}

run_session top_eco_clean.tcl $dir/clean.log $dir/clean_1.odb
set last [route_rounds $dir/clean $::env(ECO_ROUTE_ROUNDS) $::env(ECO_ROUTE_END_ITERATION)]

# The repair step runs only with ECO_REPAIR set to 1; without it the stage is the clean-up step alone
set stem clean
if {$::env(ECO_REPAIR)} {
    set ::env(EXTRACT_INPUT) $dir/clean_$last.odb
    set ::env(EXTRACT_OUTPUT) $dir/clean.spef
    run_session eco_extract.tcl $dir/clean_extract.log $dir/clean.spef

    set ::env(REPAIR_INPUT) $dir/clean_$last.odb
    set ::env(REPAIR_SPEF) $dir/clean.spef
    run_session top_eco_repair.tcl $dir/repair.log $dir/eco_1.odb
    set stem eco
    set last [route_rounds $dir/eco $::env(ECO_ROUTE_ROUNDS) $::env(ECO_ROUTE_END_ITERATION)]
}

set ::env(FINISH_INPUT) $dir/[set stem]_$last.odb
set ::env(FINISH_MARKERS) $dir/[set stem]_$last.rpt
set ::env(FINISH_ROUNDS) $last
run_session top_eco_finish.tcl $dir/finish.log $::env(STAGE_OUTPUT)
