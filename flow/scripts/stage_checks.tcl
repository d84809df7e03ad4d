# Stage checks

# Stop on any warning or error while the constraints are read. A name that matches nothing only warns in
# OpenSTA, and a constraint that silently drops out must stop the flow.
proc read_constraints {sdc} {
    tee -variable messages [list read_sdc $sdc]
    set problems [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $messages]
    if {[llength $problems]} {
        error "constraints: [llength $problems] problem(s) in $sdc:\n[join $problems \n]"
    }
    puts "Constraints read cleanly: $sdc"
}

# Fail on an endpoint that no clock or delay reaches, a clock problem or a combinational loop
proc check_constraints {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
    set file [open $report]
    set text [string trim [read $file]]
    close $file
    if {$text ne ""} {
        error "constraints: check_setup found problems, see $report:\n[string range $text 0 2000]"
    }
    puts "check_setup clean"
}

# Every macro is fixed, inside the core, on the manufacturing grid, in an orientation that its LEF allows,
# and clear of every other macro
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        set orient [$inst getOrient]
        if {($orient in {MX R180} && ![$master getSymmetryX]) || ($orient in {MY R180} && ![$master getSymmetryY]) ||
            ($orient in {R90 R270 MXR90 MYR90} && ![$master getSymmetryR90])} {
            lappend faults "$name has orientation $orient, which [$master getName] does not allow"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    if {[llength $faults]} {
        error "macros: [llength $faults] illegal macro(s):\n[join $faults \n]"
    }
    puts "Macros legal: [expr {[llength $boxes] / 2}]"
}

# Every supply pin sits on its own supply net, and each net's grid is connected
proc check_supplies {} {
    set block [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            } elseif {[$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "supplies: [llength $faults] unconnected supply pin(s):\n[join [lrange $faults 0 20] \n]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    puts "Supplies connected"
}
