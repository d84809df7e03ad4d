# Pin rows

# Take the bits of the buses that match the patterns, in bus order
proc bits_of {patterns} {
    upvar buses buses
    set bits {}
    foreach pattern $patterns {
        foreach bus [lsort [dict keys $buses $pattern]] {
            lappend bits {*}[lsort -dictionary [dict get $buses $bus]]
            dict unset buses $bus
        }
    }
    return $bits
}

# Spread pins evenly over a stretch of one edge, alternating between the given layers
# A pin is 0.3 um long, reaching into the die across the edge.
proc place_row {bits edge from to layers} {
    upvar die_width die_width die_height die_height
    set count [llength $bits]
    set step [expr {($to - $from) / max($count, 1)}]
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {$from + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set width [expr {$layer in {M3 M1 M2} ? 0.018 : ($layer in {M4 M5} ? 0.024 : 0.032)}]
        switch $edge {
            north { set location [list $along $die_height] }
            south { set location [list $along 0] }
            west  { set location [list 0 $along] }
            east  { set location [list $die_width $along] }
        }
        if {$edge in {north south}} {
            set size [list $width 0.300]
        } else {
            set size [list 0.300 $width]
        }
        place_pin -pin_name [lindex $bits $index] -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
    }
}
