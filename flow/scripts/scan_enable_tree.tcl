# Scan enable buffer tree

# Rebuild the buffering between a scan enable port and its loads as a tree, and return the tree's buffers
# Repair at placement strings the port's twelve thousand loads along one chain of buffers, each driving the next
# and a few dozen loads, which is longer than the scan shift budget once the chain is routed. The tree instead
# cuts the loads into compact clusters, each driven by a leaf buffer at its middle, and the leaf buffers the same
# way into branches. A trunk of few-way nodes joins the branches to a root beside the port, with a repeater at
# least every repeater_spacing um along each of its wires, because an unbuffered wire across the die is far
# slower than the buffers that it saves.
proc build_scan_enable_tree {args} {
    set options [dict create -port scan_en -leaf_buffer BUFx12f_ASAP7_75t_L -branch_buffer BUFx16f_ASAP7_75t_L \
        -trunk_buffer BUFx24_ASAP7_75t_L -leaf_fanout 32 -leaf_span 60 -branch_fanout 8 -branch_span 120 \
        -trunk_fanout 4 -repeater_spacing 100 -prefix scan_enable -dont_touch 0]
    foreach {name value} $args {
        if {![dict exists $options $name]} {
            error "build_scan_enable_tree: unknown option $name"
        }
        dict set options $name $value
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ::scan_enable_prefix [dict get $options -prefix]
    set ::scan_enable_tree {}
    array unset ::scan_enable_count

    # Find the port's net and the buffers behind it
    set port [$block findBTerm [dict get $options -port]]
    if {$port eq "NULL"} {
        error "build_scan_enable_tree: no port [dict get $options -port]"
    }
    set port_net [$port getNet]
    set buffers {}
    set loads {}
    set pending [list $port_net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]

            # Stop at an inverter, because removing one changes the polarity of what is behind it
            if {[string match INV* $master]} {
                error "build_scan_enable_tree: inverter [$inst getName] drives part of the fan-out"
            }
            if {[string match BUF* $master] || [string match HB* $master]} {
                if {[$inst isDoNotTouch]} {
                    error "build_scan_enable_tree: buffer [$inst getName] is marked dont_touch"
                }
                lappend buffers [$inst getName]
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    puts "Scan enable [$port getName]: [llength $loads] loads behind [llength $buffers] buffers"

    # Remove the old buffers, one name to an argument
    # remove_buffers with no instance strips every buffer in the design, the clock tree's too, and a list that
    # resolves to nothing does the same, so each name is checked first and the count of instances after.
    set instances [llength [$block getInsts]]
    foreach name $buffers {
        if {[$block findInst $name] eq "NULL" || [llength [get_cells -quiet $name]] != 1} {
            error "build_scan_enable_tree: buffer $name is not found by name"
        }
    }
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }
    set removed [expr {$instances - [llength [$block getInsts]]}]
    if {$removed != [llength $buffers]} {
        error "build_scan_enable_tree: remove_buffers took $removed instances instead of [llength $buffers]"
    }
    set stranded 0
    foreach iterm $loads {
        if {[$iterm getNet] ne $port_net} {
            incr stranded
        }
    }
    if {$stranded} {
        error "build_scan_enable_tree: $stranded loads are not on [$port_net getName] after removing the buffers"
    }

    # Collect the boxes of the partitions, where no buffer can stand
    set core [$block getCoreArea]
    set margin [expr {2 * $dbu}]
    set ::scan_enable_blocked {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend ::scan_enable_blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    set ::scan_enable_core [list [expr {[$core xMin] + $margin}] [expr {[$core yMin] + $margin}] \
        [expr {[$core xMax] - $margin}] [expr {[$core yMax] - $margin}]]

    # Cut the loads into leaf clusters and the leaf buffers into branches
    set items {}
    foreach iterm $loads {
        lappend items [concat [scan_enable_pin_location $iterm] [list $iterm]]
    }
    foreach level {leaf branch} {
        set master [[ord::get_db] findMaster [dict get $options -${level}_buffer]]
        set fanout [dict get $options -${level}_fanout]
        set span [expr {[dict get $options -${level}_span] * $dbu}]
        set next {}
        foreach cluster [scan_enable_clusters $items $fanout $span] {
            lassign [scan_enable_centroid $cluster] x y
            set inst [scan_enable_buffer $level $master $x $y $port_net [lmap item $cluster {lindex $item 2}]]
            lappend next [list $x $y [$inst findITerm A]]
        }
        puts "Scan enable tree: [llength $next] $level buffers of [$master getName] for [llength $items] loads"
        set items $next
    }

    # Join the branches to a root beside the port through the trunk
    set ::scan_enable_trunk_master [[ord::get_db] findMaster [dict get $options -trunk_buffer]]
    set ::scan_enable_spacing [expr {[dict get $options -repeater_spacing] * $dbu}]
    lassign [scan_enable_free_point {*}[scan_enable_pin_location $port]] x y
    set root [scan_enable_buffer root $::scan_enable_trunk_master $x $y $port_net {}]
    scan_enable_trunk $items [[$root findITerm Y] getNet] $x $y [dict get $options -trunk_fanout]
    puts "Scan enable tree: [llength $::scan_enable_tree] buffers in all"
    if {[llength [$port_net getITerms]] != 1} {
        error "build_scan_enable_tree: [$port_net getName] still drives [llength [$port_net getITerms]] pins"
    }

    # Legalize the new buffers
    detailed_placement

    # Keep repair off the tree if asked
    if {[dict get $options -dont_touch]} {
        set_dont_touch [get_cells $::scan_enable_tree]
        set_dont_touch [get_nets [lmap name $::scan_enable_tree {string cat $name _out}]]
    }
    return $::scan_enable_tree
}

# Drive a list of {x y input} from a net at x y, through few-way nodes at the middle of each group
proc scan_enable_trunk {items net x y fanout} {
    if {[llength $items] <= $fanout} {
        foreach item $items {
            lassign $item to_x to_y input
            $input disconnect
            $input connect [scan_enable_wire $net $x $y $to_x $to_y]
        }
        return
    }
    set size [expr {([llength $items] + $fanout - 1) / $fanout}]
    foreach cluster [scan_enable_clusters $items $size 0] {
        lassign [scan_enable_centroid $cluster] node_x node_y
        set input [scan_enable_wire $net $x $y $node_x $node_y]
        set node [scan_enable_buffer node $::scan_enable_trunk_master $node_x $node_y $input {}]
        scan_enable_trunk $cluster [[$node findITerm Y] getNet] $node_x $node_y $fanout
    }
}

# Run a wire from a net at one point to another with a repeater every spacing, and return the net that arrives
# The wire takes a path of three straight runs, turning at a partition's edge where that keeps it off the
# partitions. A run over a partition can carry no repeater, and the 210 um across the partition row alone gave
# a slew near the library's limit of 320 ps.
proc scan_enable_wire {net from_x from_y to_x to_y} {
    set best ""
    set columns [list $from_x $to_x]
    set rows [list $from_y $to_y]
    foreach box $::scan_enable_blocked {
        lassign $box x_min y_min x_max y_max
        lappend columns $x_min $x_max
        lappend rows $y_min $y_max
    }
    set paths {}
    foreach column $columns {
        lappend paths [list $from_x $from_y $column $from_y $column $to_y $to_x $to_y]
    }
    foreach row $rows {
        lappend paths [list $from_x $from_y $from_x $row $to_x $row $to_x $to_y]
    }
    foreach path $paths {
        set cost [scan_enable_path_cost $path]
        if {$best eq "" || [lindex $cost 0] < [lindex $best 0]
                || ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
            set best [concat $cost [list $path]]
        }
    }
    lassign $best blocked length path

    # Stand a repeater every spacing along the path, none within a quarter spacing of its end
    set travelled 0
    set next $::scan_enable_spacing
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        if {$x1 eq ""} break
        set run [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$run == 0} continue
        while {$next <= $travelled + $run && $next < $length - $::scan_enable_spacing / 4} {
            set part [expr {double($next - $travelled) / $run}]
            set x [expr {round($x0 + ($x1 - $x0) * $part)}]
            set y [expr {round($y0 + ($y1 - $y0) * $part)}]
            set repeater [scan_enable_buffer repeater $::scan_enable_trunk_master $x $y $net {}]
            set net [[$repeater findITerm Y] getNet]
            incr next $::scan_enable_spacing
        }
        incr travelled $run
    }
    return $net
}

# Length of a path that lies over partitions, and its whole length
proc scan_enable_path_cost {path} {
    set blocked 0
    set length 0
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        if {$x1 eq ""} break
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        foreach box $::scan_enable_blocked {
            lassign $box x_min y_min x_max y_max
            if {$y0 == $y1 && $y0 > $y_min && $y0 < $y_max} {
                incr blocked [expr {max(0, min(max($x0, $x1), $x_max) - max(min($x0, $x1), $x_min))}]
            } elseif {$x0 == $x1 && $x0 > $x_min && $x0 < $x_max} {
                incr blocked [expr {max(0, min(max($y0, $y1), $y_max) - max(min($y0, $y1), $y_min))}]
            }
        }
    }
    return [list $blocked $length]
}

# Location of a pin in database units, or of its instance's middle where the pin has no shape
proc scan_enable_pin_location {term} {
    if {[string match *dbBTerm* $term]} {
        set box [$term getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [$term getAvgXY] found x y
    if {$found} {
        return [list $x $y]
    }
    set box [[$term getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cut a list of {x y item} into clusters of at most fanout items and at most span across, halving along the
# longer side of the bounding box
proc scan_enable_clusters {items fanout span} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $items]
    set parts [expr {($count + $fanout - 1) / $fanout}]
    if {$parts < 2 && $count > 1 && $span > 0 && $width + $height > $span} {
        set parts 2
    }
    if {$parts < 2} {
        return [list $items]
    }

    # Split at the share of items that the first half of the parts takes, so that the clusters come out even
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set first_parts [expr {$parts / 2}]
    set cut [expr {($count * $first_parts + $parts / 2) / $parts}]
    set cut [expr {max(1, min($count - 1, $cut))}]
    return [concat [scan_enable_clusters [lrange $sorted 0 [expr {$cut - 1}]] $fanout $span] \
        [scan_enable_clusters [lrange $sorted $cut end] $fanout $span]]
}

# Middle of a cluster, moved into the core and out of the partitions
proc scan_enable_centroid {cluster} {
    set x 0.0
    set y 0.0
    foreach item $cluster {
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
    }
    set x [expr {round($x / [llength $cluster])}]
    set y [expr {round($y / [llength $cluster])}]
    return [scan_enable_free_point $x $y]
}

# Nearest point to x y inside the core and outside every partition box
proc scan_enable_free_point {x y} {
    lassign $::scan_enable_core x_min y_min x_max y_max
    set x [expr {max($x_min, min($x_max, $x))}]
    set y [expr {max($y_min, min($y_max, $y))}]
    foreach box $::scan_enable_blocked {
        lassign $box x_min y_min x_max y_max
        if {$x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max} continue

        # Leave the box by its nearest edge
        set exits [list [list [expr {$x - $x_min}] $x_min $y] [list [expr {$x_max - $x}] $x_max $y] \
            [list [expr {$y - $y_min}] $x $y_min] [list [expr {$y_max - $y}] $x $y_max]]
        lassign [lindex [lsort -integer -index 0 $exits] 0] distance x y
    }
    return [list $x $y]
}

# Add a buffer of a kind centred on x y, driven from a net, move the given loads to its output, and return it
proc scan_enable_buffer {kind master x y input loads} {
    set block [ord::get_db_block]
    set name ${::scan_enable_prefix}_${kind}_[incr ::scan_enable_count($kind)]
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "build_scan_enable_tree: can't add $name"
    }
    lassign [scan_enable_free_point $x $y] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    lappend ::scan_enable_tree $name
    return $inst
}
