# Scan exclusions

# List the flops that must stay off the scan chains while the hierarchy is still whole. The slang front end names
# every instance's module after its path, so the synchronizers are found by module name. A synchronizer's first
# stage and every reset synchronizer flop keep out, because a chain through them would clock an asynchronous input
# into the shift path.
set top $::env(DESIGN_NAME)
set excluded {}
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
    if {[regexp "^hpu_sync\\\$$top\\.(.+)\$" $module -> path]} {
        lappend excluded "$path.meta_q"
    } elseif {[regexp "^hpu_reset_sync\\\$$top\\.(.+)\$" $module -> path]} {
        lappend excluded "$path."
    }
}

set file [open $::env(RESULTS_DIR)/scan_exclude.txt w]
foreach prefix [lsort $excluded] {
    puts $file $prefix
}
close $file
puts "Scan exclusions: [llength $excluded] instance prefixes"
