# Router markers by region of the top

# Usage: MARKER_DB=route.odb MARKER_REPORT=route_drc.rpt openroad -exit marker_regions.tcl
# Prints the markers over each partition, in each channel between partitions, in the strips north and south of
# the partition row, in the front end west of it and east of it, with the layers and the busiest 10 um bins.

read_db $env(MARKER_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]

# Collect the partition outlines, west to east
set partitions {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set partitions [lsort -real -index 1 $partitions]
if {![llength $partitions]} {
    error "marker_regions: no partitions in $env(MARKER_DB)"
}
set row_bottom [tcl::mathfunc::min {*}[lmap partition $partitions {lindex $partition 2}]]
set row_top [tcl::mathfunc::max {*}[lmap partition $partitions {lindex $partition 4}]]

# Name the region of one point
proc region_of {x y} {
    global partitions row_bottom row_top
    if {$y < $row_bottom} {
        return "south strip"
    }
    if {$y > $row_top} {
        return "north strip"
    }
    set west ""
    foreach partition $partitions {
        lassign $partition name x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1} {
            return "over $name"
        }
        if {$x < $x0} {
            if {$west eq ""} {
                return "front end"
            }
            return "channel $west-$name"
        }
        set west $name
    }
    return "east of $west"
}

# Read the markers
set file [open $env(MARKER_REPORT)]
set type ""
set total 0
array set by_region {}
array set by_layer {}
array set by_bin {}
while {[gets $file line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} continue
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> \
              x0 y0 x1 y1 layer]} continue
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set region [region_of $x $y]
    incr total
    incr by_region($region)
    incr by_layer($region,$layer)
    incr by_bin([expr {int($x / 10) * 10}],[expr {int($y / 10) * 10}])
}
close $file
if {$type eq "" && $total == 0} {
    puts "markers 0"
    return
}
if {$total == 0} {
    error "marker_regions: no marker positions read from $env(MARKER_REPORT)"
}

# Report
puts "markers $total"
foreach region [lsort [array names by_region]] {
    set layers {}
    foreach key [lsort [array names by_layer "$region,*"]] {
        lappend layers "[lindex [split $key ,] end] $by_layer($key)"
    }
    puts [format "%-24s %6d  %s" $region $by_region($region) [join $layers ", "]]
}
puts "busiest 10 um bins (x y, um):"
set bins {}
foreach key [array names by_bin] {
    lappend bins [list $key $by_bin($key)]
}
foreach bin [lrange [lsort -integer -decreasing -index 1 $bins] 0 14] {
    lassign $bin key count
    lassign [split $key ,] x y
    puts [format "  %4d %4d  %5d  %s" $x $y $count [region_of [expr {$x + 5}] [expr {$y + 5}]]]
}
