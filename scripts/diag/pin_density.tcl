# Signal pins and cell area of the top's own cells in 10 um squares

# Usage: PIN_DB=grt.odb openroad -exit pin_density.tcl
# Counts the signal pins of every standard cell (partitions, taps and fill left out) and the cell area in each
# 10 um square of the die, and prints the busiest squares by pins with their cell fill. Read beside the router's
# marker squares (marker_regions.tcl), it says whether a cluster of markers stands where the pins are densest.

read_db $env(PIN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

array set pins {}
array set area {}
set total_pins 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    set key [expr {int((([$box xMin] + [$box xMax]) / 2.0 / $dbu) / 10) * 10}],[expr {int((([$box yMin] + [$box yMax]) / 2.0 / $dbu) / 10) * 10}]
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} continue
        incr count
    }
    incr pins($key) $count
    incr total_pins $count
    set area($key) [expr {[info exists area($key)] ? $area($key) : 0.0}]
    set area($key) [expr {$area($key) + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
if {!$total_pins} {
    error "pin_density: no standard-cell pins in $env(PIN_DB)"
}

set squares {}
foreach key [array names pins] {
    lappend squares [list $key $pins($key)]
}
set squares [lsort -integer -decreasing -index 1 $squares]
puts "signal pins of standard cells $total_pins in [llength $squares] occupied 10 um squares"
puts "median pins per occupied square [lindex [lsort -integer [lmap square $squares {lindex $square 1}]] [expr {[llength $squares] / 2}]]"
puts "busiest 10 um squares (x y of the lower left corner, um): pins, cell fill"
foreach square [lrange $squares 0 24] {
    lassign $square key count
    lassign [split $key ,] x y
    puts [format "  %4d %4d  %5d  %5.1f%%" $x $y $count [expr {$area($key)}]]
}
