# Abstract views

source $::env(PLATFORM_TCL)

# Read one corner's Liberty, then the routed partition and its extracted wires
foreach lib $::env(VIEW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT)
source $::env(SET_RC_TCL)
read_spef $::env(VIEW_SPEF)

# Read the constraints without port drivers, against the built tree
# write_timing_model counts the clock port's driving cell into every arc (about 25 ps in this kit), so the level
# above would read hold across the boundary better than flat timing does. The drivers are dropped in this session.
# The wires are read again after the constraints, because a port load set later is timed wrongly until then.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(VIEW_SPEF)

# Write the Liberty of this corner
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set lib $::env(STAGE_DIR)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib

# Give every input pin the kit's slew limit
# write_timing_model gives the inputs scalar setup and hold values and no max_transition, so the level above held
# no partition pin to a slew limit: neither its repair nor sign-off's slew check saw the core reset reach a lane's
# rst_n pin at 1.71 ns (Achillea-HPU run records, Back end, Slew limits on the partitions' inputs). Each input
# pin's group gets the limit that the kit's own cells carry (VIEW_MAX_TRANSITION, in the view's time unit), right
# after its direction.
set file [open $lib]
set text [read $file]
close $file
if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "views: $lib does not give its times in ps"
}
set lines {}
set group ""
set limited 0
foreach line [split $text \n] {
    lappend lines $line
    if {[regexp {^\s*(pin|bus)\s*\(} $line -> kind]} {
        set group $kind
    } elseif {$group eq "pin" && [regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent]} {
        lappend lines "${indent}max_transition : $::env(VIEW_MAX_TRANSITION);"
        incr limited
        set group ""
    }
}
if {$limited == 0} {
    error "views: no input pin found in $lib"
}
set file [open $lib w]
puts -nonewline $file [join $lines \n]
close $file
puts "View ${design}_$corner.lib: max_transition $::env(VIEW_MAX_TRANSITION) on $limited input pins"
puts "Wrote ${design}_$corner.lib"

# Write the LEF once, from the slow session
# Every layer that the partition routes is blocked over its whole outline, so the level above routes across it
# only on the layers above.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$design.tmp.lef
    puts "Wrote $design.lef"
}
