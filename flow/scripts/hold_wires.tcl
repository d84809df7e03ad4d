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
# wire stayed attached came out of the router without it. Returns the held nets and wires, and the wires' length.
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
        $net setSpecial
        $net clearGuides
        $wire detach
        lappend held $net $wire
        incr entries [$wire length]
    }
    puts "held: [expr {[llength $held] / 2}] nets, $shapes shapes"
    return [list $held $entries]
}

# Give the held nets back as regular nets with their own wires
proc release_wires {held expected_entries} {
    set entries 0
    foreach {net wire} $held {
        odb::dbNet_destroySWires $net
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $wire attach $net
        incr entries [$wire length]
    }
    if {$entries != $expected_entries} {
        error "held wires changed from $expected_entries to $entries entries"
    }
}
