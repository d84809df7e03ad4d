# Placement reports

source $::env(FLOW_SCRIPTS)/load.tcl

set reports $::env(STAGE_DIR)/reports
set mode $::env(REPORT_MODE)
file mkdir $reports

# Slack at the slow corner, with ideal clocks
read_constraints $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)_$mode.sdc
estimate_parasitics -placement
set file [open $reports/${mode}_slack.txt w]
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts $file [format "setup_worst_slack_ps %.1f" $worst]
puts $file [format "setup_wns_ps %.1f" [expr {min($worst, 0.0)}]]
puts $file [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $file
puts "$mode: [exec cat $reports/${mode}_slack.txt]"
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${mode}_worst_paths.txt

# List the long paths by start, end and logic depth, counting every cell between the two registers
set file [open $reports/${mode}_long_paths.txt w]
puts $file [format "%-9s %-6s %-50s %s" slack_ps levels startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set path [$path_end path]
    set start [[$path start_path] pin]
    set end [$path pin]
    set cells {}
    foreach pin [$path pins] {
        set inst [$pin instance]
        if {$inst ne [$start instance] && $inst ne [$end instance] && [get_name $inst] ni $cells} {
            lappend cells [get_name $inst]
        }
    }
    puts $file [format "%-9.1f %-6d %-50s %s" [sta::time_sta_ui [$path_end slack]] [llength $cells] \
        [get_full_name $start] [get_full_name $end]]
}
close $file

# Check the mode's constraints as sign-off reads them
check_constraints $reports/${mode}_check_setup.txt
