# Stage timing reports

source $::env(FLOW_SCRIPTS)/load_corners.tcl

set reports $::env(STAGE_DIR)/reports
set mode $::env(REPORT_MODE)
file mkdir $reports

# Annotate the wires as the stage knows them
# Parasitics go in ahead of the constraints, so that the port budgets count from the real clock arrival, and
# again after them, because a port load read later is timed wrongly until then.
proc annotate {} {
    switch $::env(REPORT_PARASITICS) {
        placement {
            estimate_parasitics -placement
        }
        global_routing {
            estimate_parasitics -global_routing
        }
        extracted {
            foreach corner {slow fast} {
                read_spef -corner $corner $::env(STAGE_SPEF)
            }
        }
        default {
            error "unknown parasitics '$::env(REPORT_PARASITICS)'"
        }
    }
}
annotate
set ::clock_tree_built 1
read_constraints $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)_$mode.sdc
annotate

# Slack of setup at the slow corner and of hold at both
set file [open $reports/${mode}_timing.txt w]
puts $file "parasitics $::env(REPORT_PARASITICS)"
foreach {check corner side} {setup slow max hold fast min hold slow min} {
    set scene [sta::find_scene $corner]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts $file [format "%s_%s_worst_slack_ps %.1f" $check $corner $worst]
    puts $file [format "%s_%s_wns_ps %.1f" $check $corner [expr {min($worst, 0.0)}]]
    puts $file [format "%s_%s_tns_ps %.1f" $check $corner $total]
}
close $file
puts "$mode: [exec cat $reports/${mode}_timing.txt]"

# Worst paths
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/${mode}_setup_slow_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/${mode}_hold_fast_paths.txt

# Clock skew and insertion at each corner
set file $reports/${mode}_clock.txt
report_clock_skew -setup -scenes slow -digits 1 > $file
report_clock_skew -hold -scenes fast -digits 1 >> $file
report_clock_latency -scenes slow -digits 1 >> $file
report_clock_latency -scenes fast -digits 1 >> $file

# Slew, capacitance and fanout limits
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/${mode}_electrical.txt

# Check the mode's constraints as sign-off reads them
check_constraints $reports/${mode}_check_setup.txt
