# Top detailed routing

# Bound the router's repair passes
# The top is routed from a global route that still has overflow over the partitions, so the router's passes are
# limited to keep the stage's time bounded. Markers that remain stay in the stage's report and in sign-off.
# The stage goes on from the wires of the route_init stage. On a routed database the router can stop with DRT-1231
# (a pin without an access point) on a net that it did not route in this run; the wires of that net are then
# removed and the router is started again, so that it routes the net anew. The nets so treated are listed in
# reports/route_retries.txt, and each start's log is reports/route_try_N.log.
rename detailed_route detailed_route_all
set ::route_retries {}
# Each pass also writes its markers (route_drc.rpt-N.rpt), so that where they lie can be read while the route runs.
proc detailed_route {args} {
    set block [ord::get_db_block]
    file mkdir $::env(STAGE_DIR)/reports
    for {set try 0} {1} {incr try} {
        set log $::env(STAGE_DIR)/reports/route_try_$try.log
        if {![catch {tee -file $log [list detailed_route_all -droute_end_iter $::env(ROUTE_END_ITERATION) \
                                         -drc_report_iter_step 1 {*}$args]} message]} {
            break
        }
        if {![string match *DRT-1231* $message] || $try >= $::env(ROUTE_RETRIES)} {
            error "route: $message (after $try restarts)"
        }
        # The router names the pin in its log, with the instance name as the database holds it
        set pins {}
        foreach file [list $log $::env(STAGE_DIR)/route.log] {
            if {![file exists $file]} continue
            foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} \
                                    [exec cat $file]] {
                lappend pins $pin
            }
        }
        set removed 0
        foreach pin [lsort -unique $pins] {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "route: DRT-1231 names $pin, which is not in the database"
            }
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                lappend ::route_retries "$pin [$net getName]"
                incr removed
            }
        }
        if {!$removed} {
            error "route: DRT-1231 again on nets already without wires: [lsort -unique $pins]"
        }
        puts "route: restart [expr {$try + 1}] after removing the wires of $removed net(s) at pins without access points"
    }
    set file [open $::env(STAGE_DIR)/reports/route_retries.txt w]
    puts $file "restarts [llength $::route_retries]"
    foreach entry $::route_retries {
        puts $file $entry
    }
    close $file
}

source $::env(FLOW_SCRIPTS)/route.tcl
