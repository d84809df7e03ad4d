# Floorplan and scan check

# Targets of each level
# Utilization is the starting figure that fixed the outline, in percent. Pin rules map a port pattern to its
# edge and layers, the first match winning.
set targets {
    probe_lane {
        utilization 46 max_layer M5 supply_layer M5 chains 2 slvt_pct 35
        pins {
            clk    {north {M5}}
            mem_*  {south {M3 M5}}
            *      {north {M3 M5}}
        }
    }
    insert_engine {
        utilization 50 max_layer M5 supply_layer M5 chains 2 slvt_pct 35
        pins {
            clk    {north {M5}}
            mem_*  {south {M3 M5}}
            *      {north {M3 M5}}
        }
    }
    achillea_hpu {
        max_layer M7 supply_layer M7 chains 16 slvt_pct 35 max_channel 12
        partition_chains {0 1 2 3 4 5 6 7 8 9} balanced_chains {10 11 12 13 14}
        pins {
            rank*       {south {M5 M7}}
            pt_in_*     {east {M4 M6}}
            scan_*      {north {M5 M7}}
            test_mode   {north {M5 M7}}
            *           {west {M4 M6}}
        }
    }
}

set design $::env(DESIGN_NAME)
if {![dict exists $targets $design]} {
    error "check_floorplan: no targets for $design"
}
set target [dict get $targets $design]
set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}

proc pass {text} {
    puts "ok   $text"
}

# Open the placed database, unless the caller has loaded one
if {[info exists ::env(CHECK_DB)]} {
    read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: $design, [format %.3f [expr {double([$die dx]) / $dbu}]] x [format %.3f [expr {double([$die dy]) / $dbu}]] um"

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# Routing layer settings
set max_layer [dict get $target max_layer]
if {$::env(MAX_ROUTING_LAYER) ne $max_layer} {
    fault "routing layers: the flow routes up to $::env(MAX_ROUTING_LAYER), the target is $max_layer"
} else {
    pass "routing layers up to $max_layer"
}
set max_level [[$tech findLayer $max_layer] getRoutingLevel]

# Starting utilization
if {[dict exists $target utilization]} {
    set wanted [dict get $target utilization]
    set property [odb::dbDoubleProperty_find $block hpu_start_utilization]
    if {$property eq "NULL"} {
        fault "utilization: the floorplan did not record its starting utilization"
    } else {
        set start [$property getValue]
        if {abs($start - $wanted) > 1.0 || $::env(CORE_UTILIZATION) != $wanted} {
            fault "utilization: starts at [format %.1f $start]% with the setting at $::env(CORE_UTILIZATION)%, the target is $wanted%"
        } else {
            pass "starting utilization [format %.1f $start]%"
        }
    }
}

# Macros and their keep-outs
set keepout [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set zone [$macro getBBox]
        if {[$box xMax] > [$zone xMin] - $keepout && [$box xMin] < [$zone xMax] + $keepout &&
            [$box yMax] > [$zone yMin] - $keepout && [$box yMin] < [$zone yMax] + $keepout} {
            if {[incr intruders] <= 5} {
                fault "keep-out: [$inst getName] lies within $::env(MACRO_KEEPOUT) um of [$macro getName]"
            }
        }
    }
}
if {$intruders == 0} {
    pass "keep-outs of $::env(MACRO_KEEPOUT) um around [llength $macros] macros are clear"
} elseif {$intruders > 5} {
    fault "keep-out: $intruders cells in all"
}

# The side of the outline that a macro's signal pins face once placed
proc pin_side {inst} {
    set master [$inst getMaster]
    set sum 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [$mterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
    }
    set left [expr {$sum / $count < [$master getWidth] / 2.0}]
    if {[$inst getOrient] in {MY R180}} {
        set left [expr {!$left}]
    }
    return [expr {$left ? "west" : "east"}]
}

proc macros_of {master_name} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
switch $design {
    probe_lane {
        # Staging cluster in the south half, every pin edge toward the channel
        set staging [macros_of fakeram7_64x256]
        if {[llength $staging] != 4} {
            fault "macros: [llength $staging] staging macros, the floorplan has 4"
        }
        set west_edge [$core xMax]
        set east_edge [$core xMin]
        foreach inst $staging {
            set box [$inst getBBox]
            set toward [expr {([$box xMin] + [$box xMax]) / 2 < $centre_x ? "east" : "west"}]
            if {[pin_side $inst] ne $toward} {
                fault "macro orientation: [$inst getName] ([$inst getOrient]) turns its pins [pin_side $inst], away from the channel"
            }
            if {[$box yMax] > $centre_y} {
                fault "macros: [$inst getName] reaches above the south half"
            }
            if {$toward eq "east"} {
                set west_edge [expr {min($west_edge, [$box xMax])}]
            } else {
                set east_edge [expr {max($east_edge, [$box xMin])}]
            }
        }
        set channel [expr {$east_edge - $west_edge}]
        if {$channel < $::env(STAGING_CHANNEL) * $dbu} {
            fault "macros: the staging channel is [um $channel] um, less than $::env(STAGING_CHANNEL) um"
        } else {
            pass "staging channel [um $channel] um"
        }

        # Context macros above the north end of the channel
        foreach inst [macros_of fakeram_32x46] {
            set box [$inst getBBox]
            if {[$box xMin] < $west_edge || [$box xMax] > $east_edge || [$box yMin] < $centre_y - 2 * $keepout} {
                fault "macros: context macro [$inst getName] is not at the north end of the staging channel"
            }
        }
    }
    insert_engine {
        # Stack column against the west edge, pins facing east
        set before [llength $faults]
        foreach inst $macros {
            set box [$inst getBBox]
            if {[pin_side $inst] ne "east"} {
                fault "macro orientation: [$inst getName] ([$inst getOrient]) turns its pins west"
            }
            if {[$box xMin] != [$core xMin]} {
                fault "macros: [$inst getName] does not stand against the west core edge"
            }
        }
        if {[llength $faults] == $before} {
            pass "stack column on the west edge, pins facing east"
        }
    }
    achillea_hpu {
        # Partitions in their columns from west to east
        set order {}
        foreach inst [lsort -integer -index 1 [lmap inst $macros {list $inst [lindex [$inst getLocation] 0]}]] {
            lappend order [[lindex $inst 0] getName]
        }
        set wanted {u_lane0 u_lane1 u_insert u_lane2 u_lane3}
        if {[lsearch -all -inline -regexp $order {^u_(lane|insert)}] ne $wanted} {
            fault "macros: partitions stand as $order, the floorplan has $wanted"
        } else {
            pass "partitions in order $wanted"
        }
        foreach inst $macros {
            if {[$inst getOrient] ne "R0"} {
                fault "macro orientation: [$inst getName] is [$inst getOrient], its pin sides need R0"
            }
        }

        # Channels between neighbouring partitions
        set partitions [lmap name $order {$block findInst $name}]
        set widths {}
        foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
            lappend widths [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        }
        if {[tcl::mathfunc::max {*}$widths] > [dict get $target max_channel]} {
            fault "channels: widths $widths um, the limit is [dict get $target max_channel] um"
        } else {
            pass "channels $widths um"
        }

        # Pass-through stage one east of the last partition, stage two north of the first one's west end
        set first [[lindex $partitions 0] getBBox]
        set last [[lindex $partitions end] getBBox]
        set reach [expr {$::env(PASS_WEST_REACH) * $dbu}]
        set strays {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            set box [$inst getBBox]
            if {[string first u_pass_through.u_stage_east. $name] == 0 && [$box xMin] < [$last xMax]} {
                lappend strays $name
            }
            if {[string first u_pass_through.u_stage_west. $name] == 0 &&
                ([$box yMin] < [$first yMax] || [$box xMax] > [$first xMin] + $reach)} {
                lappend strays $name
            }
        }
        if {[llength $strays]} {
            fault "pass-through: [llength $strays] stage cells out of their corner, such as [lindex $strays 0]"
        } else {
            pass "pass-through stage one at the east edge, stage two in the north-west corner"
        }

        # Each rank arbiter's flops in the south strip below its lane
        foreach rank {0 1 2 3} {
            set lane [[$block findInst u_lane$rank] getBBox]
            set flops 0
            set outside 0
            foreach inst [$block getInsts] {
                if {[string first u_rank_arbiter$rank. [$inst getName]] != 0} continue
                if {![string match SDFH* [[$inst getMaster] getName]]} continue
                incr flops
                set box [$inst getBBox]
                if {[$box yMin] > [$lane yMin] || [$box xMax] < [$lane xMin] - 12 * $dbu ||
                    [$box xMin] > [$lane xMax] + 12 * $dbu} {
                    incr outside
                }
            }
            if {$flops == 0 || $outside > $flops / 20} {
                fault "rank arbiter: $outside of $flops flops of u_rank_arbiter$rank lie outside the strip below u_lane$rank"
            } else {
                pass "u_rank_arbiter$rank: $outside of $flops flops outside the strip below u_lane$rank"
            }
        }

        # Report the utilization of the top's regions, counting cell centres
        set row_south [$first yMin]
        set row_north [$first yMax]
        set regions [dict create]
        dict set regions front_end [list [$core xMin] [$core yMin] [$first xMin] [$core yMax]]
        dict set regions south_strip [list [$first xMin] [$core yMin] [$last xMax] $row_south]
        dict set regions north_spine [list [$first xMin] $row_north [$last xMax] [$core yMax]]
        dict set regions east_strip [list [$last xMax] [$core yMin] [$core xMax] [$core yMax]]
        set channel_area 0
        foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
            set channel_area [expr {$channel_area + double([[$east getBBox] xMin] - [[$west getBBox] xMax]) * ($row_north - $row_south)}]
        }
        set used [dict create front_end 0.0 south_strip 0.0 north_spine 0.0 east_strip 0.0 channels 0.0]
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set area [expr {double([$master getWidth]) * [$master getHeight]}]
            set where channels
            dict for {name bounds} $regions {
                lassign $bounds x_min y_min x_max y_max
                if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
                    set where $name
                    break
                }
            }
            dict set used $where [expr {[dict get $used $where] + $area}]
        }
        dict for {name bounds} $regions {
            lassign $bounds x_min y_min x_max y_max
            puts [format "info region %-12s %8.1f um2 of cells in %8.1f um2, %4.1f%%" $name [expr {[dict get $used $name] / $dbu / $dbu}] \
                [expr {double($x_max - $x_min) * ($y_max - $y_min) / $dbu / $dbu}] \
                [expr {100.0 * [dict get $used $name] / (double($x_max - $x_min) * ($y_max - $y_min))}]]
        }
        puts [format "info region %-12s %8.1f um2 of cells in %8.1f um2, %4.1f%%" channels [expr {[dict get $used channels] / $dbu / $dbu}] \
            [expr {$channel_area / $dbu / $dbu}] [expr {100.0 * [dict get $used channels] / $channel_area}]]
    }
}

# Pin sides and layers
proc edge_of {box} {
    set die $::die
    if {[$box yMin] <= [$die yMin]} {
        return south
    } elseif {[$box yMax] >= [$die yMax]} {
        return north
    } elseif {[$box xMin] <= [$die xMin]} {
        return west
    } elseif {[$box xMax] >= [$die xMax]} {
        return east
    }
    return inside
}

set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set rule {}
    dict for {pattern wanted} [dict get $target pins] {
        if {[string match $pattern $name]} {
            set rule $wanted
            break
        }
    }
    lassign $rule edge layers
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fault "pins: $name is not placed"
        incr misplaced
        continue
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set side [edge_of $box]
            set layer [[$box getTechLayer] getName]
            if {$side ne $edge || $layer ni $layers} {
                if {[incr misplaced] <= 10} {
                    fault "pin side: $name is on the $side edge on $layer, the floorplan has $edge on [join $layers /]"
                }
            }
        }
    }
}
if {$misplaced == 0} {
    pass "pin sides and layers of $signal_pins signal pins"
} elseif {$misplaced > 10} {
    fault "pin side: $misplaced pins in all"
}

# North-west stretch of the top kept free for the B0 pass-through exit
if {$design eq "achillea_hpu"} {
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[edge_of $box] eq "north" && [$box xMin] < [$die xMin] + 160 * $dbu} {
                    fault "pin side: [$bterm getName] stands in the north edge's west 160 um"
                }
            }
        }
    }

    # Each rank's port below its lane, and the scan ports on the north edge's east half
    set misplaced 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        if {$box eq ""} continue
        if {[regexp {^rank(\d)_} $name -> rank]} {
            set lane [[$block findInst u_lane$rank] getBBox]
            if {[$box xMin] < [$lane xMin] || [$box xMax] > [$lane xMax]} {
                if {[incr misplaced] <= 5} {
                    fault "pin side: $name is not below u_lane$rank"
                }
            }
        }
        if {[string match scan_* $name] || $name eq "test_mode"} {
            if {[$box xMin] < ([$die xMin] + [$die xMax]) / 2} {
                if {[incr misplaced] <= 5} {
                    fault "pin side: $name is not on the north edge's east half"
                }
            }
        }
    }
    if {$misplaced == 0} {
        pass "rank ports below their lanes, scan ports on the north edge's east half"
    }
}

# Supply pins and the grid's layers
set supply_layer [dict get $target supply_layer]
set before [llength $faults]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fault "supply: no $net_name net"
        continue
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
    }
    set pin_layers [lsort -unique $pin_layers]
    if {$pin_layers ne [list $supply_layer]} {
        fault "supply: $net_name pins are on {$pin_layers}, the floorplan has $supply_layer"
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $max_level} {
                fault "supply: $net_name has a strap on [$layer getName], above $max_layer"
                break
            }
        }
    }
}
if {[llength $faults] == $before} {
    pass "supply pins on $supply_layer, straps up to $max_layer"
}

# Scan chains
# Each chain runs from its scan input through SI and QN, across any buffers that repair added, to its scan
# output. Every scan flop lies on exactly one chain, and plain flops remain only where the synthesis listed them.
proc next_input {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI"} {
            return [list flop $inst]
        }
        if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
            return [list partition [list $inst $index]]
        }
        if {[string match BUF* $master] && $pin eq "A"} {
            set found [next_input [[$inst findITerm Y] getNet]]
            if {[lindex $found 0] ne "none"} {
                return $found
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            return [list port [$bterm getName]]
        }
    }
    return {none {}}
}

set chain_count [dict get $target chains]
set on_chain [dict create]
set lengths [dict create]
set crossings [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        fault "chains: no scan_in\[$chain\]"
        continue
    }
    set net [$port getNet]
    set length 0
    set ending ""
    dict set crossings $chain {}
    while {1} {
        lassign [next_input $net] kind item
        if {$kind eq "flop"} {
            if {[dict exists $on_chain [$item getName]]} {
                fault "chains: chain $chain reaches [$item getName] a second time"
                break
            }
            dict set on_chain [$item getName] $chain
            incr length
            set net [[$item findITerm QN] getNet]
            if {$net eq "NULL"} {
                fault "chains: chain $chain stops at [$item getName], whose QN drives nothing"
                break
            }
        } elseif {$kind eq "partition"} {
            # Continue from the partition's scan output of the same index
            lassign $item inst index
            dict lappend crossings $chain "[$inst getName]/$index"
            set net [[$inst findITerm "scan_out\[$index\]"] getNet]
            if {$net eq "NULL"} {
                fault "chains: chain $chain stops at [$inst getName], whose scan_out\[$index\] drives nothing"
                break
            }
        } else {
            set ending $item
            break
        }
    }
    if {$ending ne "scan_out\[$chain\]"} {
        fault "chains: chain $chain ends at '$ending' after $length flops, not at scan_out\[$chain\]"
    }
    dict set lengths $chain $length
}

# Chains that a level leaves to its partitions cross exactly one partition and no flop of the level
if {[dict exists $target partition_chains]} {
    set crossed {}
    foreach chain [dict get $target partition_chains] {
        set through [dict get $crossings $chain]
        if {[llength $through] != 1 || [dict get $lengths $chain] != 0} {
            fault "chains: chain $chain crosses {$through} and [dict get $lengths $chain] top flops, the floorplan has one partition"
        }
        lappend crossed {*}$through
    }
    if {[llength [lsort -unique $crossed]] != [llength $crossed]} {
        fault "chains: two chains cross the same partition chain"
    }
}

set excluded {}
if {[info exists ::env(SCAN_EXCLUDE)] && [file exists $::env(SCAN_EXCLUDE)]} {
    set file [open $::env(SCAN_EXCLUDE)]
    set excluded [split [string trim [read $file]] "\n"]
    close $file
}
set stray 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match SDFH* $master] && ![dict exists $on_chain $name]} {
        if {[incr stray] <= 5} {
            fault "chains: scan flop $name is on no chain"
        }
    } elseif {[regexp {^DFFH} $master]} {
        set listed 0
        foreach prefix $excluded {
            if {$prefix ne "" && [string first $prefix [string map {\\ {}} $name]] == 0} {
                set listed 1
            }
        }
        if {!$listed && [incr stray] <= 5} {
            fault "chains: plain flop $name is on no chain"
        }
    }
}
set balanced [dict keys $lengths]
if {[dict exists $target balanced_chains]} {
    set balanced [dict get $target balanced_chains]
}
set balanced_lengths [lmap chain $balanced {
    if {![dict exists $lengths $chain]} continue
    dict get $lengths $chain
}]
if {[llength $balanced_lengths] && [tcl::mathfunc::max {*}$balanced_lengths] - [tcl::mathfunc::min {*}$balanced_lengths] > 1 + [tcl::mathfunc::max {*}$balanced_lengths] / 10} {
    fault "chains: lengths $balanced_lengths of chains $balanced are unbalanced"
}
if {$stray == 0 && [dict size $lengths] == $chain_count} {
    pass "$chain_count scan chains of [dict values $lengths] flops"
}

# Share of SLVT cells
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
if {$share > [dict get $target slvt_pct]} {
    fault "slvt: [format %.1f $share]% of $cells cells, above [dict get $target slvt_pct]%"
} else {
    pass "slvt [format %.1f $share]% of $cells cells"
}

if {[llength $faults]} {
    puts "check_floorplan: FAIL, [llength $faults] finding(s)"
    exit 1
}
puts "check_floorplan: PASS"
