# Scan chain terminals beside the scan output ports
# The top's chains run in vertical strips across the die, but their output ports stand together on the north
# edge's east half, so the last flop of a western chain drove its port across the die, against the ports' budget
# of half a period in every mode. Each chain here takes as its last flop the flop of its own clock that stands
# nearest its port, taken out of whatever chain held it, so that the path from the chain's last flop to its port
# is short. The hop into that flop is a scan path, timed only in shift mode.
# Runs after scan_stitch.tcl, on the chains of SCAN_GROUPS; only the top uses it.

set block [ord::get_db_block]

set dbu [$block getDbUnitsPerMicron]

# The flop whose SI a flop's QN feeds, read from the stitched nets
proc scan_successor {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getName] eq "SI" && [string match SDFH* [[[$pin getInst] getMaster] getName]]} {
            return [$pin getInst]
        }
    }
    return ""
}
proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The last flop of each chain, and the flops that no chain may give up: the first and last of every chain
set fixed [dict create]
set chains {}
foreach {clock first chain_count} $::env(SCAN_GROUPS) {
    for {set chain $first} {$chain < $first + $chain_count} {incr chain} {
        set port [$block findBTerm "scan_out\[$chain\]"]
        set port_buffer ""
        foreach pin [[$port getNet] getITerms] {
            if {[$pin isOutputSignal]} {
                set port_buffer [$pin getInst]
            }
        }
        if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
            error "scan_terminals: scan_out\[$chain\] has no port buffer"
        }
        set last [[[$port_buffer findITerm A] getNet] getITerms]
        set last_flop ""
        foreach pin $last {
            if {[$pin isOutputSignal]} {
                set last_flop [$pin getInst]
            }
        }
        if {$last_flop eq "" || ![string match SDFH* [[$last_flop getMaster] getName]]} {
            error "scan_terminals: scan_out\[$chain\]'s buffer is not fed by a scan flop"
        }
        dict set fixed [$last_flop getName] 1
        set first_flop ""
        foreach pin [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms] {
            if {[[$pin getMTerm] getName] eq "SI"} {
                set first_flop [$pin getInst]
            }
        }
        if {$first_flop ne ""} {
            dict set fixed [$first_flop getName] 1
        }
        lappend chains [list $chain $clock $port $port_buffer $last_flop]
    }
}

# Give each chain its terminal
foreach entry $chains {
    lassign $entry chain clock port port_buffer last_flop
    lassign [center [$port getBBox]] px py
    set clocked [dict create]
    foreach register [all_registers -clock $clock -edge_triggered] {
        dict set clocked [[sta::sta_to_db_inst $register] getName] 1
    }

    # The nearest flop of the chain's clock that is not the end of any chain
    set best ""
    set best_distance -1
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {![dict exists $clocked [$inst getName]] || [dict exists $fixed [$inst getName]]} continue
        lassign [center [$inst getBBox]] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    lassign [center [$last_flop getBBox]] lx ly
    set last_distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$best eq "" || $best_distance >= $last_distance} {
        puts "Scan chain $chain: last flop [$last_flop getName] kept, [format %.1f [expr {double($last_distance) / $dbu}]] um from its port"
        continue
    }

    # Take the terminal out of its chain: its successor's SI takes the terminal's own scan input
    set predecessor_net [[$best findITerm SI] getNet]
    set successor [scan_successor $best]
    if {$successor eq ""} {
        error "scan_terminals: [$best getName] has no scan successor"
    }
    [$successor findITerm SI] connect $predecessor_net

    # Append it to this chain, between the old last flop and the port buffer
    set terminal_net [[$best findITerm QN] getNet]
    [$best findITerm SI] connect [[$last_flop findITerm QN] getNet]
    [$port_buffer findITerm A] connect $terminal_net
    dict set fixed [$best getName] 1
    puts "Scan chain $chain: terminal [$best getName], [format %.1f [expr {double($best_distance) / $dbu}]] um from its port\
        (last flop [$last_flop getName] was [format %.1f [expr {double($last_distance) / $dbu}]] um)"
}
