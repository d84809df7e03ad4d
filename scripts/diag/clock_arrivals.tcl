# Clock arrival at every register clock pin of the top, for comparing one stage's wires with another's
# Diagnostic, not a sign-off check. Run through the flow's settings, for example:
#   DIAG_DB=$PWD/build/flow/achillea_hpu/grt-KEY/grt.odb DIAG_OUT=/tmp/grt.txt \
#   make -f flow/flow.mk LEVEL=achillea_hpu open STAGE=place SCRIPT=scripts/diag/clock_arrivals.tcl NUM_CORES=6
# With DIAG_SPEF set, the wires are read from that SPEF; without it, from the database's global route.
# Writes one line per clock pin: its name and its latest rising arrival over the two corners, in ps.

set ::env(STAGE_INPUT) $::env(DIAG_DB)
source $::env(FLOW_SCRIPTS)/load_corners.tcl
proc annotate {} {
    if {[info exists ::env(DIAG_SPEF)]} {
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(DIAG_SPEF)
        }
    } else {
        estimate_parasitics -global_routing
    }
}
annotate
set ::clock_tree_built 1
read_constraints $::env(PROJECT_DIR)/constraints/achillea_hpu_func.sdc
annotate
set file [open $::env(DIAG_OUT) w]
foreach pin [get_pins -hierarchical */CLK] {
    puts $file "[get_full_name $pin] [get_property $pin arrival_max_rise]"
}
close $file
