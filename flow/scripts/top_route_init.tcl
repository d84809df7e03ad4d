# Top detailed routing, first passes

# The top's detailed route runs for about five hours, so it runs as two stages with a database each: this one routes
# every net in the router's passes 0 to ROUTE_INIT_END_ITERATION, and the route stage goes on from its wires. On a
# routed database the router's passes 0 to 2 route only nets without wires and keep the others' wires, and its
# passes from 3 on follow its usual schedule.
rename detailed_route detailed_route_all
# Each pass also writes its markers (route_drc.rpt-N.rpt), so that where they lie can be read while the route runs.
proc detailed_route {args} {
    detailed_route_all -droute_end_iter $::env(ROUTE_INIT_END_ITERATION) -drc_report_iter_step 1 {*}$args
}

source $::env(FLOW_SCRIPTS)/route.tcl
