# Held wires for routing a few nets on a routed database

# Clear the pin access that the earlier route left in the database
# The router writes its pin access back to every instance, and with the old access points still in place it stops
# on the held nets' pins (signal 11 in dbITerm::setAccessPoint).
proc clear_pin_access {block} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
    }
    foreach master [dict values $masters] {
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                for {set index 0} {$index < [llength [$mpin getPinAccess]]} {incr index} {
                    $mpin clearPinAccess $index
                }
            }
        }
    }
}

# Hold every net that still has its wires as a special net, drawn by the same shapes
# The router then routes the nets without wires alone and takes every other wire as fixed metal. Started on the
# whole database it would route the whole die again. The held nets' guides go, because the router reads the guides
# of every net, special or not. Each held net's wire is detached while the router runs, because a held net whose
# wire stayed attached came out of the router without it. Each held net's guides are kept and given back with its
# wire, so that a later incremental global route starts from every net's route. Returns the held nets, wires and
# guides, and the wires' length.
proc hold_wires {block} {
    clear_pin_access $block
    set path_iterator [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set held {}
    set shapes 0
    set entries 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} continue
        set special_wire [odb::dbSWire_create $net ROUTED]
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    set point [odb::dbWirePathShape_point_get $path_shape]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $special_wire $via [$point getX] [$point getY] NONE
                } else {
                    odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                }
                incr shapes
            }
        }
        set guides {}
        foreach guide [$net getGuides] {
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
                                [$guide isJumper] [$guide isConnectedToTerm]]
        }
        $net setSpecial
        $net clearGuides
        $wire detach
        lappend held $net $wire $guides
        incr entries [$wire length]
    }
    puts "held: [expr {[llength $held] / 3}] nets, $shapes shapes"
    return [list $held $entries]
}

# Give the held nets back as regular nets with their own wires
proc release_wires {held expected_entries} {
    set entries 0
    foreach {net wire guides} $held {
        odb::dbNet_destroySWires $net
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $wire attach $net
        incr entries [$wire length]
        # A new guide goes to the head of the net's list, so they are made last first to keep their order
        $net clearGuides
        foreach guide [lreverse $guides] {
            lassign $guide layer via_layer box congested jumper to_term
            set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $new setIsJumper $jumper
            $new setIsConnectedToTerm $to_term
        }
    }
    if {$entries != $expected_entries} {
        error "held wires changed from $expected_entries to $entries entries"
    }
}

# Outlines of instances, grown by margin (database units) on every side
proc inst_boxes {insts margin} {
    set boxes {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                           [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    return $boxes
}

# The nets that a detailed router's markers name, supplies aside
# A marker names nets, instances or supplies; the supplies' wires are the grid's. The report writes names as the
# database keeps them, escaped brackets included, or else unescaped.
proc marker_nets {block report} {
    set names [dict create]
    foreach {match name} [regexp -all -inline -line {net:(\S+)} [exec cat $report]] {
        if {$name in {VDD VSS}} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set name [string map {\\[ [ \\] ]} $name]
            set net [$block findNet $name]
        }
        if {$net eq "NULL"} {
            error "$report: marker net $name is not in the database"
        }
        dict set names $name 1
    }
    return [dict keys $names]
}

# Destroy the wires of every routed net that has a shape in one of the boxes on one of the layers (a via counts on
# its bottom layer); the nets keep their guides. Returns the names of the nets whose wires went.
proc destroy_wires_in {block boxes layers} {
    set bin 2000
    set bins [dict create]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                dict lappend bins $bx,$by $box
            }
        }
    }
    set path_iterator [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set destroyed {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} continue
        set over 0
        $path_iterator begin $wire
        while {!$over && [$path_iterator getNextPath $path]} {
            while {!$over && [$path_iterator getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set layer [[$via getBottomLayer] getName]
                } else {
                    set layer [[$shape getTechLayer] getName]
                }
                if {$layer ni $layers} continue
                set sx0 [$shape xMin]
                set sy0 [$shape yMin]
                set sx1 [$shape xMax]
                set sy1 [$shape yMax]
                for {set bx [expr {$sx0 / $bin}]} {!$over && $bx <= $sx1 / $bin} {incr bx} {
                    for {set by [expr {$sy0 / $bin}]} {!$over && $by <= $sy1 / $bin} {incr by} {
                        if {![dict exists $bins $bx,$by]} continue
                        foreach box [dict get $bins $bx,$by] {
                            lassign $box x0 y0 x1 y1
                            if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
                                set over 1
                                break
                            }
                        }
                    }
                }
            }
        }
        if {$over} {
            odb::dbWire_destroy $wire
            lappend destroyed [$net getName]
        }
    }
    return $destroyed
}

# Route the nets without wires globally with every other net held, with the top's global-route settings
# Every net that still has its wires is held while the global router runs, so that it routes only the others
# and writes their guides; the held nets keep theirs. No incremental global route is used: its routes are found
# from the pins' access points, which the held-wire route clears and writes back only for the pins that it routes,
# and on such a database the repair stopped (GRT-0703, no segment connects to the pin position).
proc route_free_nets_globally {block report} {
    lassign [hold_wires $block] held held_entries
    foreach layer {M2 M3 M4 M5 M6 M7} {
        if {$layer in $::env(UPPER_ROUTING_LAYERS)} {
            set_global_routing_layer_adjustment $layer $::env(UPPER_ROUTING_ADJUSTMENT)
        } else {
            set_global_routing_layer_adjustment $layer $::env(ROUTING_ADJUSTMENT)
        }
    }
    # VIA67 stays out of the router's default vias, as in the top's global route stage (runs/m6_capacity.rst)
    set default_vias {}
    foreach via [[[ord::get_db] getTech] getVias] {
        if {[$via isDefault] && [$via getName] ne "VIA67"} {
            lappend default_vias [odb::dbStringProperty_create $via OR_DEFAULT ""]
        }
    }
    global_route -allow_congestion -critical_nets_percentage 0 -congestion_iterations $::env(CONGESTION_ITERATIONS) \
        -congestion_report_file $report
    foreach property $default_vias {
        odb::dbProperty_destroy $property
    }
    release_wires $held $held_entries
}

# Route the nets without wires in detail with every other net held, writing the log to prefix.log and the markers
# to prefix.rpt. Returns the number of markers.
# The detailed router runs once in a session: started a second time in the same session, it rejected the restored
# guides of nets that it had held the first time (DRT-0218, guide not connected to design), which a new session
# reading the same database accepted. A stop on a pin without an access point (DRT-1231) therefore stops the stage.
proc route_held {block prefix end_iteration} {
    lassign [hold_wires $block] held held_entries
    set report $prefix.rpt
    file delete $report
    tee -file $prefix.log [list detailed_route -droute_end_iter $end_iteration -output_drc $report -verbose 1]
    release_wires $held $held_entries
    set markers 0
    if {[file exists $report]} {
        set markers [regexp -all -line {^\s*violation type:} [exec cat $report]]
    } else {
        set file [open $report w]
        close $file
    }
    puts "route [file tail $prefix]: $markers markers"
    return $markers
}

# Run route rounds after a first one, each in a session of its own (eco_round.tcl), at this session's thread count
# Round N reads stem_N-1.odb and the markers in stem_N-1.rpt, routes again every net that those markers name with
# every other net held, and writes stem_N.odb and stem_N.rpt. Most markers that a round leaves lie between a net
# that it routed and a held one; the next round frees the held one as well. Freeing every net within 0.3 um of the
# markers instead (2,016 nets around 187 markers) gave 18,211 markers after the next round's first pass. The rounds
# stop at the first without markers, at a round that leaves no fewer markers than the one before, whose result is
# then dropped, or after rounds in all. A round whose database is already in the stage folder (from a stopped run
# of the same key) is not run again. Returns the number of the round whose result stands.
proc route_rounds {stem rounds end_iteration} {
    set count {file {regexp -all -line {^\s*violation type:} [exec cat $file]}}
    for {set round 2} {$round <= $rounds} {incr round} {
        set before [set stem]_[expr {$round - 1}]
        set markers_before [apply $count $before.rpt]
        if {$markers_before == 0} {
            return [expr {$round - 1}]
        }
        if {![file exists [set stem]_$round.odb]} {
            set ::env(ROUND_INPUT) $before.odb
            set ::env(ROUND_MARKERS) $before.rpt
            set ::env(ROUND_PREFIX) [set stem]_$round
            set ::env(ROUND_END_ITERATION) $end_iteration
            exec openroad -exit -no_init -no_splash -threads [ord::thread_count] $::env(FLOW_SCRIPTS)/eco_round.tcl \
                >& [set stem]_$round.session.log
        }
        set markers [apply $count [set stem]_$round.rpt]
        puts "round $round: $markers markers, $markers_before before"
        if {$markers >= $markers_before} {
            puts "round $round: no fewer markers than round [expr {$round - 1}], whose result stands"
            return [expr {$round - 1}]
        }
    }
    return $rounds
}
