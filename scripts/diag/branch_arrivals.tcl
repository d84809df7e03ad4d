# Mean clock arrival of the registers behind each delay chain of the top's tree (its branches)
# Diagnostic, not a sign-off check. The tree stage (flow/scripts/top_cts.tcl) balances its branches with chains of
# clock_delay_* buffers on placement estimates; this reads how far apart the branches stand on a later stage's wires.
# Run through the flow's settings, for example:
#   DIAG_DB=$PWD/build/flow/achillea_hpu/grt-KEY/grt.odb DIAG_OUT=/tmp/branches.txt \
#   make -f flow/flow.mk LEVEL=achillea_hpu open STAGE=place SCRIPT=scripts/diag/branch_arrivals.tcl NUM_CORES=6
# With DIAG_SPEF set, the wires are read from that SPEF; without it, from the database's global route.
# Writes one line per chain: its first and last buffer, its length, the number of register clock pins behind it
# (through buffers, inverters and clock gates), and their mean and extreme latest rising arrival, in ps. A chain
# with no register behind it feeds a partition's clock pin. On grt a5853606 OpenSTA printed STA-0101 (object 'NULL'
# not found) 752 times during the walk; its source was not traced.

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

proc output_pin {cell} {
    return [get_pins -of_objects $cell -filter "direction == output"]
}
# A pin without a net has no loads; such pins are counted and the count is written at the end
set ::unconnected 0
proc loads_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        incr ::unconnected
        return {}
    }
    return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# Register clock pins behind a pin, through buffers, inverters and clock gates
proc registers_behind {pin} {
    set found {}
    set stack [list $pin]
    while {[llength $stack]} {
        set stack [lassign $stack current]
        foreach load [loads_of $current] {
            set cell [get_cells -of_objects $load]
            set ref [get_property $cell ref_name]
            set port [lindex [split [get_full_name $load] /] end]
            if {[string match ICG* $ref]} {
                if {$port eq "CLK"} {
                    lappend stack [get_pins [get_full_name $cell]/GCLK]
                }
            } elseif {[string match BUF* $ref] || [string match INV* $ref]} {
                lappend stack [output_pin $cell]
            } elseif {$port eq "CLK"} {
                lappend found $load
            }
        }
    }
    return $found
}

set file [open $::env(DIAG_OUT) w]
foreach cell [get_cells clock_delay_*] {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {$driver ne "" && [string match clock_delay_* [get_full_name [get_cells -of_objects $driver]]]} continue
    set last $cell
    set length 1
    while 1 {
        set loads [loads_of [output_pin $last]]
        if {[llength $loads] != 1} break
        set next [get_cells -of_objects [lindex $loads 0]]
        if {![string match clock_delay_* [get_full_name $next]]} break
        set last $next
        incr length
    }
    set registers [registers_behind [output_pin $last]]
    if {![llength $registers]} {
        puts $file [format "%-18s %-18s %3d %6d" [get_full_name $cell] [get_full_name $last] $length 0]
        continue
    }
    set arrivals {}
    foreach pin $registers {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $file [format "%-18s %-18s %3d %6d %7.1f %7.1f %7.1f" [get_full_name $cell] [get_full_name $last] \
        $length [llength $registers] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
puts $file "unconnected pins met: $::unconnected"
close $file
