# Timing views and parasitics

source $::env(PLATFORM_TCL)

# Read the standard cells ahead of the macros, so that the session keeps their units (ps, fF)
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}

source $::env(FLOW_SCRIPTS)/stage_checks.tcl

# Open the stage before
if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
    read_db $::env(STAGE_INPUT)
    set_dont_use $::env(PNR_DONT_USE)
    source $::env(SET_RC_TCL)
}
