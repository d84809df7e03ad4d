# Top clock tree

source $::env(FLOW_SCRIPTS)/load_corners.tcl
source $::env(FLOW_SCRIPTS)/backend_checks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

read_constraints $::env(FLOW_SDC)

# Take the partitions' clock pins off the clock net, west to east
# The tree builder would put them on a branch of their own, balanced apart from the registers. They are fed from
# the trunk instead, once the tree of the top's own registers stands.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set partition_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend partition_pins [list $iterm [lindex [[$iterm getInst] getLocation] 0]]
    }
}
set partition_pins [lmap entry [lsort -integer -index 1 $partition_pins] {lindex $entry 0}]
foreach iterm $partition_pins {
    $iterm disconnect
}

# Add a buffer at a location, driven from a net, and return the net that it drives
proc add_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

# Sort the top's own clock sinks into regions
# One tree over the whole die rings the partitions with wire and buffers that legalization moves, and it left the
# registers' clock arrivals 574 ps apart. Each region gets a compact tree of its own instead: the north and south
# strips are cut into one column for each partition, and the front end and the east strip into a north and a
# south half. Channels go with the nearer strip. The trunk feeds every region and partition, and the branches
# are balanced at their roots.
set columns {}
foreach iterm $partition_pins {
    lappend columns [[$iterm getInst] getBBox]
}
set partition_middle [expr {([[lindex $columns 0] yMin] + [[lindex $columns 0] yMax]) / 2}]
proc sink_region {x y} {
    set strip [expr {$y >= $::partition_middle ? "north" : "south"}]
    if {$x < [[lindex $::columns 0] xMin]} {
        return west$strip
    }
    if {$x >= [[lindex $::columns end] xMax]} {
        return east$strip
    }
    set column 0
    foreach box [lrange $::columns 1 end] {
        if {$x < ([$box xMin] + [[lindex $::columns $column] xMax]) / 2} break
        incr column
    }
    return $strip$column
}

set region_sinks [dict create]
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gates" : "registers"}]
    dict lappend region_sinks [sink_region $x $y]_$kind $iterm
}

# Give each region a root buffer at the middle of its registers, and another at the middle of its clock gates
# The tree builder does not balance a gated branch against the registers beside it, and a gate with a few hundred
# registers behind it clocked them some 450 ps after its neighbours. Each gate is therefore a branch of its own,
# delayed ahead of its clock pin, and the registers of a region are one branch, delayed ahead of their root.
set region_nets {}
set region_roots [dict create]
dict for {branch sinks} $region_sinks {
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $sinks]
    foreach iterm $sinks {
        $iterm disconnect
    }
    set net [add_buffer clock_region_$branch $::env(CTS_ROOT_BUFFER) [expr {$sum_x / $count}] \
        [expr {$sum_y / $count}] $clock_net]
    foreach iterm $sinks {
        $iterm connect $net
    }
    lappend region_nets [$net getName]
    dict set region_roots $branch [[$block findInst clock_region_$branch] findITerm A]
    puts [format "Clock region %-17s %5d sinks" $branch $count]
}

# Build each region's tree, one under every clock gate and one for the management clock
# Given a list of nets, the tree builder buffers only those, so the gated nets and the management clock are listed
# too. It splits the list at spaces and takes each word as a name, so the list is passed as plain text.
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend gated_nets [[$iterm getNet] getName]
        }
    }
}
repair_clock_inverters
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -repair_clock_nets -clk_nets [join [concat $region_nets $gated_nets [[[$block findBTerm mgmt_clk] getNet] getName]]]

# Build the trunk
# The trunk is a tree of equal branches, so that every region and partition sees the same wires and buffers and
# the balance holds at both corners. A run along the middle of the die, with a buffer in each channel it passes,
# brings the clock from the clk pin to the channel nearest the die's centre. There it rises to the north spine
# and falls to the south strip by equal runs, and in each strip a two-level tree spreads it to four leaves. Any
# wire longer than 100 um gets a buffer halfway, on both branches of its level alike.
set trunk_buffer $::env(CTS_ROOT_BUFFER)
set span [expr {100 * $dbu}]
set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set first_box [lindex $columns 0]
set middle_y [expr {([$first_box yMin] + [$first_box yMax]) / 2}]
set spine_y [expr {([$first_box yMax] + [$core_box yMax]) / 2}]
set south_y [expr {([$first_box yMin] + [$core_box yMin]) / 2}]
set channels {}
foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
    lappend channels [expr {([$west xMax] + [$east xMin]) / 2}]
}
set die_middle [expr {([$core_box xMin] + [$core_box xMax]) / 2}]
set center_x [lindex [lsort -integer -command {apply {{a b} {
    expr {abs($a - $::die_middle) - abs($b - $::die_middle)}
}}} $channels] 0]

set trunk_nets {}
set node_net [add_buffer clock_trunk_root $trunk_buffer [expr {[$core_box xMin] + 2 * $dbu}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $clock_net]
lappend trunk_nets $node_net
foreach channel_x $channels {
    if {$channel_x > $center_x} break
    set node_net [add_buffer clock_trunk_run[llength $trunk_nets] $trunk_buffer $channel_x $middle_y $node_net]
    lappend trunk_nets $node_net
}

# Add a trunk wire from a node to a point, with a buffer halfway if it is long, and return the net at the point
proc trunk_wire {name input from_x from_y to_x to_y halfway} {
    if {$halfway} {
        set input [add_buffer ${name}_half $::trunk_buffer [expr {($from_x + $to_x) / 2}] \
            [expr {($from_y + $to_y) / 2}] $input]
        lappend ::trunk_nets $input
    }
    set net [add_buffer $name $::trunk_buffer $to_x $to_y $input]
    lappend ::trunk_nets $net
    return $net
}

# Spread a strip's clock from its centre to four leaves
set leaves {}
foreach strip {north south} strip_y [list $spine_y $south_y] {
    set long [expr {abs($strip_y - $middle_y) > $span}]
    set strip_net [trunk_wire clock_trunk_$strip $node_net $center_x $middle_y $center_x $strip_y $long]
    set halves [list [list [$core_box xMin] $center_x] [list $center_x [$core_box xMax]]]
    set long [expr {max($center_x - [$core_box xMin], [$core_box xMax] - $center_x) / 2 > $span}]
    foreach half $halves side {west east} {
        lassign $half low high
        set half_x [expr {($low + $high) / 2}]
        set half_net [trunk_wire clock_trunk_${strip}_$side $strip_net $center_x $strip_y $half_x $strip_y $long]
        foreach quarter [list [expr {($low + $half_x) / 2}] [expr {($half_x + $high) / 2}]] {
            set name clock_trunk_${strip}_leaf[llength $leaves]
            lappend leaves [list $strip $quarter [trunk_wire $name $half_net $half_x $strip_y $quarter $strip_y 0]]
        }
    }
}

# Find the leaf of a point's strip nearest to it
proc nearest_leaf {x y} {
    set strip [expr {$y >= $::middle_y ? "north" : "south"}]
    set best ""
    foreach leaf $::leaves {
        lassign $leaf leaf_strip leaf_x net
        if {$leaf_strip ne $strip} continue
        if {$best eq "" || abs($leaf_x - $x) < $distance} {
            set best $net
            set distance [expr {abs($leaf_x - $x)}]
        }
    }
    return $best
}

# Feed each region's roots from the nearest leaf
dict for {branch root_input} $region_roots {
    lassign [[$root_input getInst] getLocation] x y
    $root_input disconnect
    $root_input connect [nearest_leaf $x $y]
}

# Drop a tap from the nearest leaf to each partition's clock pin
set tap_nets {}
set tap_inputs {}
foreach iterm $partition_pins {
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {[$box yMax] + round($::env(MACRO_KEEPOUT) * $dbu)}]
    set name clock_tap_[[$iterm getInst] getName]
    set tap_net [add_buffer $name $trunk_buffer $pin_x $pin_y [nearest_leaf $pin_x $pin_y]]
    $iterm connect $tap_net
    lappend tap_nets $tap_net
    lappend tap_inputs [[$block findInst $name] findITerm A]
}

# Read a partition's insertion delay from its slow view, the middle of its earliest and latest register
proc insertion_delay {master} {
    foreach lib $::env(PARTITION_LIBS) {
        if {[file tail $lib] ne "${master}_slow.lib"} continue
        set file [open $lib]
        set text [read $file]
        close $file
        set delays {}
        foreach kind {min max} {
            set pattern {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)}
            if {[regexp [string map [list KIND $kind] $pattern] $text -> delay]} {
                lappend delays $delay
            }
        }
        if {[llength $delays] == 2} {
            return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
        }
    }
    error "clock tree: no insertion delay for $master in $::env(PARTITION_LIBS)"
}

# Clock pins of the registers that a net clocks, through buffers and inverters but never through a clock gate
proc clocked_registers {net} {
    set pins {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

# Branches: the registers of each region, the registers behind each clock gate, and each partition
set branch_loads [dict create]
set branch_registers [dict create]
dict for {branch root_input} $region_roots {
    if {![string match *_registers $branch]} continue
    dict set branch_loads $branch [list $root_input]
    set output [[[$root_input getInst] findITerm Y] getNet]
    dict set branch_registers $branch [clocked_registers $output]
}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set registers {}
    set clock_input [$inst findITerm CLK]
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL"} {
        set registers [clocked_registers $output]
    }
    if {[llength $registers]} {
        dict set branch_loads [$inst getName] [list $clock_input]
        dict set branch_registers [$inst getName] $registers
    }
}
foreach iterm $partition_pins tap_input $tap_inputs {
    dict set branch_loads [[$iterm getInst] getName] [list $tap_input]
}

# Clock arrival of every branch's registers, the partitions' own ones counted at their pin plus insertion delay
proc branch_arrivals {} {
    set arrivals [dict create]
    dict for {branch pins} $::branch_registers {
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        }
        dict set arrivals $branch [expr {$sum / [llength $pins]}]
    }
    foreach iterm $::partition_pins {
        set inst [$iterm getInst]
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        dict set arrivals [$inst getName] \
            [expr {[get_property $pin arrival_max_rise] + [insertion_delay [[$inst getMaster] getName]]}]
    }
    return $arrivals
}

# Balance the branches
# Each branch that is early gets buffers ahead of its first stage, as many as its lead over the latest branch holds
# at the delay that the last round's buffers gave, in rounds until every branch is within half of that delay.
set chain_buffer BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)
set delay_index 0
set_propagated_clock [all_clocks]
set step 20.0
for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set arrivals [branch_arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]

    # Measure what a buffer added in the round before gave
    if {$round > 1 && $added > 0} {
        set gained 0.0
        dict for {branch count} $counts {
            set gained [expr {$gained + [dict get $arrivals $branch] - [dict get $before $branch]}]
        }
        set step [expr {max($gained / $added, 5.0)}]
    }
    set before $arrivals
    set counts [dict create]
    set added 0
    dict for {branch arrival} $arrivals {
        set early [expr {$latest - $arrival}]
        puts [format "Clock balance round %d: %-40s registers clocked at %6.1f ps, %5.1f ps early" $round $branch \
            $arrival $early]
        set count [expr {int($early / $step)}]
        if {$early < $step / 2 || $count == 0} continue
        set loads [dict get $branch_loads $branch]
        set net [[lindex $loads 0] getNet]
        lassign [[[lindex $loads 0] getInst] getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            set net [add_buffer clock_delay_[incr ::delay_index] $chain_buffer $x $y $net]
        }
        foreach iterm $loads {
            $iterm connect $net
        }
        dict set counts $branch $count
        incr added $count
    }
    if {$added == 0} break
    puts "Clock balance round $round: $added buffers added"
}
report_clock_latency -clock clk

# Route the trunk with double spacing at the default width
# A rule of double width and spacing left 202 of route 0bf790b9's 233 markers as Rect Only on M4 to M6 (where a wide
# wire ends in a via whose landing is narrower, or a narrow pin-access segment joins it, the union is no rectangle),
# and its 48 nm M4 breaks the kit's rule that an M4 width be an odd multiple of 24 nm. Double spacing keeps the
# neighbours' coupling down and is drawn in rectangles only.
create_ndr -name clock_trunk_spaced -spacing {M4:M5 0.048 M6:M7 0.064}
foreach net [concat $trunk_nets $tap_nets] {
    assign_ndr -ndr clock_trunk_spaced -net [$net getName]
}

# Legalize the tree's buffers
estimate_parasitics -placement
detailed_placement

# Read the constraints again against the built tree
# The port budgets now count from the registers' mean clock arrival, so repair sees the same ports as sign-off.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup at the slow corner, then hold at the fast one
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp -skip_gate_cloning
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
global_connect

# Stage checks
check_placement -verbose
check_macros
check_supplies
check_test_enables
check_constraints $::env(STAGE_DIR)/check_setup.txt
count_cells $reports

write_db $::env(STAGE_OUTPUT)
