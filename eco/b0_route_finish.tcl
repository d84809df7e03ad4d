# Last step of the B0 route: count the last round's markers and the nets left open, and write the stage's
# database and extracted wires
# Reads FINISH_INPUT (the last round's database) and FINISH_MARKERS (its markers).

set eco_dir [file dirname $::env(STAGE_INPUT)]
set ::env(STAGE_INPUT) $::env(FINISH_INPUT)
source $::env(FLOW_SCRIPTS)/load_corners.tcl

set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
set drc_report $reports/route_drc.rpt
file copy -force $::env(FINISH_MARKERS) $drc_report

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
set file [open $reports/route.txt w]
puts $file "route_rounds $::env(FINISH_ROUNDS)"
puts $file "routed_nets [expr {[llength [split [string trim [exec cat $eco_dir/reports/rerouted_nets.txt]] \n]]}]"
puts $file "router_violations $markers"
puts $file "unrouted_nets [llength $open_nets]"
close $file
puts [exec cat $reports/route.txt]
if {[llength $open_nets]} {
    error "route: [llength $open_nets] net(s) without wires:\n[join [lrange $open_nets 0 20] \n]"
}

write_db $::env(STAGE_OUTPUT)

# Extract the wires for the stage's timing reports, after the database is written, because extraction drops
# the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/route.spef
