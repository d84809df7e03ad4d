# B0 interface ECO on the routed A0 top

source $::env(FLOW_SCRIPTS)/load_corners.tcl
source $::env(FLOW_SCRIPTS)/backend_checks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# Read the A0 final stage's extracted wires at both corners
# The nets that the ECO changes are estimated from placement.
proc annotate {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
estimate_parasitics -placement
set a0_spef [file rootname $::env(STAGE_INPUT)].spef
annotate $a0_spef

# Read the B0 flow constraints against the built tree
set ::clock_tree_built 1
read_constraints $::env(B0_FLOW_SDC)
annotate $a0_spef

# Write slack under a label
proc report_slack {label} {
    set file [open $::reports/${label}_timing.txt w]
    foreach {check corner side} {setup slow max hold fast min hold slow min} {
        set scene [sta::find_scene $corner]
        set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        puts $file [format "%s_%s_wns_ps %.1f" $check $corner [expr {min($worst, 0.0)}]]
        puts $file [format "%s_%s_tns_ps %.1f" $check $corner $total]
    }
    close $file
    puts "$label: [exec cat $::reports/${label}_timing.txt]"
}
report_slack before

# Record each instance and each net's pins, to find what the ECO changes
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
proc is_fill {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}
set instances_before [dict create]
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    dict set instances_before [$inst getName] \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
# Nets without wires on A0 (an unread input, a net of one pin) are recorded too, so that only a changed one is routed
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_pins $net]
}

# Move the pass-through exit to the west end of the north edge
# A0 keeps that stretch (B0_EXIT_SPAN um) free of pins. The bits keep their bus order, on the north edge's vertical
# pin layers in turn, from x = 2 um to B0_EXIT_PINS_TO um. Spread over the whole span (x 2 to 158 um), the pins drew
# the exit wires east along the north channel, over the pass-through's second stage, whose input band already fills
# it: the first pass of B0's detailed route found 2.3 to 3.5 times A0's markers at x 0 to 200 um, y 200 to 250 um
# (Achillea-HPU run records, Back end, B0 exit pins at the west end of the span). Packed at the west end, every
# exit wire is shorter than A0's longest (113.6 um from the same output buffers to the west edge).
source $::env(FLOW_SCRIPTS)/pin_rows.tcl
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set buses [dict create]
foreach bterm [$block getBTerms] {
    if {[string match pt_out_* [$bterm getName]]} {
        regsub {\[\d+\]$} [$bterm getName] {} bus
        dict lappend buses $bus [$bterm getName]
    }
}
set exit_bits [bits_of {pt_out_*}]
if {$::env(B0_EXIT_PINS_TO) > $::env(B0_EXIT_SPAN) - 2.0} {
    error "B0 ECO: the exit pins would reach x = $::env(B0_EXIT_PINS_TO) um, beyond the span that A0 keeps free"
}
place_row $exit_bits north 2.0 $::env(B0_EXIT_PINS_TO) {M5 M7}
puts "pins: [llength $exit_bits] pass-through exit pins on the north edge, x 2.0 to $::env(B0_EXIT_PINS_TO) um"

# Split the long exit wires with a repeater halfway
# The output buffers stay in the north-west corner beside stage two, so a pin far east along the edge gets a
# repeater between them. The repeaters stand in the top rows of the north channel (B0_REPEATER_BAND um below the
# core's upper edge), which hold almost no cells on A0, spread over those rows in turn. Placed on the driver's own
# row instead, 503 repeaters were legalised into two clusters of the crowded rows at y 208 to 213 um and 230 to
# 236 um (same record).
proc center_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
set repeater_master [[ord::get_db] findMaster $::env(B0_REPEATER_CELL)]
set first_row [lindex [$block getRows] 0]
lassign [$first_row getOrigin] row_x row_y
set site_width [$first_row getSpacing]
set row_height [[$first_row getSite] getHeight]
set band_rows {}
set core_top [[$block getCoreArea] yMax]
set band_bottom [expr {$core_top - round($::env(B0_REPEATER_BAND) * $dbu)}]
for {set y [expr {$row_y + (($band_bottom - $row_y + $row_height - 1) / $row_height) * $row_height}]} \
        {$y + $row_height <= $core_top} {incr y $row_height} {
    lappend band_rows $y
}
if {![llength $band_rows]} {
    error "B0 ECO: no row within $::env(B0_REPEATER_BAND) um of the core's upper edge"
}
set repeaters 0
foreach name $exit_bits {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    lassign [center_of [[lindex [$bterm getBPins] 0] getBBox]] pin_x pin_y
    set driver_pin ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver_pin $iterm
        }
    }
    lassign [center_of [[$driver_pin getInst] getBBox]] driver_x driver_y
    set length [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
    if {$length <= $::env(B0_REPEATER_LENGTH)} continue
    set feed [odb::dbNet_create $block b0_exit_net_$repeaters]
    $driver_pin disconnect
    $driver_pin connect $feed
    set repeater [odb::dbInst_create $block $repeater_master b0_exit_repeater_$repeaters]
    [$repeater findITerm A] connect $feed
    [$repeater findITerm Y] connect $net
    set x [expr {round(($pin_x + $driver_x) / 2.0 * $dbu)}]
    set y [lindex $band_rows [expr {$repeaters % [llength $band_rows]}]]
    $repeater setLocation [expr {$x - ($x - $row_x) % $site_width}] $y
    $repeater setPlacementStatus PLACED
    incr repeaters
}
puts "repeaters: $repeaters exit nets longer than $::env(B0_REPEATER_LENGTH) um, over [llength $band_rows] rows from y\
    [expr {double([lindex $band_rows 0]) / $dbu}] um"

# Upsize cells on the rank input paths until they meet the new budget
# Each trial takes the worst rank input path, tries the next larger drive of each cell on it in place, and keeps
# the swap that gains most. A size that would overlap a neighbouring cell is not tried, so no placed cell moves.
# Hold buffers keep their size, because their delay is what they are there for.
set rank_inputs [get_ports {rank*_req_ready rank*_rd_valid rank*_rd_data[*]}]
proc rank_slack {} {
    set path [lindex [find_timing_paths -from $::rank_inputs -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set pins [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
    return [list [get_property $path slack] $pins]
}

# Occupied stretches of each row, fill aside
set row_cells [dict create]
foreach inst [$block getInsts] {
    if {[is_fill $inst] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
proc fits {inst width} {
    set box [$inst getBBox]
    set left [$box xMin]
    set right [expr {$left + $width}]
    if {$right > [[$::block getCoreArea] xMax]} {
        return 0
    }
    foreach stretch [dict get $::row_cells [$box yMin]] {
        lassign $stretch from to name
        if {$name ne [$inst getName] && $from < $right && $to > $left} {
            return 0
        }
    }
    return 1
}

# Larger drives of a cell's own function and Vt
proc larger_masters {master} {
    if {![regexp {^(.+?)x([0-9p]+)(f?)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> base drive suffix tail]} {
        return {}
    }
    set own [regsub p $drive .]
    set larger {}
    foreach candidate [[$master getLib] getMasters] {
        if {![regexp "^[string map {. \\.} $base]x(\[0-9p\]+)f?_$tail\$" [$candidate getName] -> other]} continue
        if {[regsub p $other .] <= $own} continue
        set banned 0
        foreach pattern $::env(PNR_DONT_USE) {
            if {[string match $pattern [$candidate getName]]} {
                set banned 1
            }
        }
        if {!$banned} {
            lappend larger [list [regsub p $other .] $candidate]
        }
    }
    return [lmap entry [lsort -real -index 0 $larger] {lindex $entry 1}]
}

# Size the worst rank path, one cell a trial
lassign [rank_slack] slack path_pins
puts [format "rank inputs: worst setup slack %.1f ps before sizing" $slack]
for {set trial 0} {$trial < $::env(B0_RANK_TRIALS) && $slack < $::env(B0_RANK_MARGIN)} {incr trial} {
    set best ""
    set best_slack $slack
    foreach pin_name $path_pins {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match hold* [$inst getName]] || [$master isSequential] || [$master isBlock]} continue
        foreach candidate [lrange [larger_masters $master] 0 1] {
            if {![fits $inst [$candidate getWidth]]} continue
            replace_cell [$inst getName] [$candidate getName]
            set trial_slack [lindex [rank_slack] 0]
            replace_cell [$inst getName] [$master getName]
            if {$trial_slack > $best_slack + 0.1} {
                set best [list $inst $candidate]
                set best_slack $trial_slack
            }
        }
    }
    if {$best eq ""} {
        puts "rank inputs: no larger size helps on the worst path"
        break
    }
    lassign $best inst candidate
    replace_cell [$inst getName] [$candidate getName]
    lassign [rank_slack] slack path_pins
    puts [format "rank inputs: %s to %s, worst setup slack %.1f ps" [$inst getName] [$candidate getName] $slack]
}
report_slack sized

# Sort instances into new and resized
set changed [dict create]
set counts [dict create pins_moved [llength $exit_bits] added 0 resized 0]
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    set name [$inst getName]
    if {![dict exists $instances_before $name]} {
        dict set changed $name 1
        dict incr counts added
    } elseif {[[$inst getMaster] getName] ne [lindex [dict get $instances_before $name] 0]} {
        dict set changed $name 1
        dict incr counts resized
    }
}

# Take out the fill around the changed cells, place the new cells with every other cell locked, and put back the
# fill that they leave free
# The resized cells keep their origin, since their new size was only taken where it fits.
set reach [expr {round($::env(B0_FILL_REACH) * $dbu)}]
set windows [dict create]
foreach name [dict keys $changed] {
    set box [[$block findInst $name] getBBox]
    for {set y [expr {[$box yMin] - 2 * $row_height}]} {$y <= [$box yMin] + 2 * $row_height} {incr y $row_height} {
        dict lappend windows $y [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
    }
}
proc overlaps {stretches from to} {
    foreach stretch $stretches {
        if {[lindex $stretch 0] < $to && [lindex $stretch 1] > $from} {
            return 1
        }
    }
    return 0
}
set fill {}
foreach inst [$block getInsts] {
    if {![is_fill $inst]} continue
    set box [$inst getBBox]
    if {![dict exists $windows [$box yMin]] || ![overlaps [dict get $windows [$box yMin]] [$box xMin] [$box xMax]]} {
        continue
    }
    lappend fill [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
}
set statuses [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]]} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $changed $name]} {
        $inst setPlacementStatus PLACED
    } else {
        $inst setPlacementStatus [dict get $statuses $name]
    }
}

# Put back each piece of fill that no changed cell overlaps
set taken [dict create]
foreach name [dict keys $changed] {
    set box [[$block findInst $name] getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set fill_removed {}
foreach piece $fill {
    lassign $piece name master location orient status
    lassign $location x y
    if {[dict exists $taken $y] && [overlaps [dict get $taken $y] $x [expr {$x + [$master getWidth]}]]} {
        lappend fill_removed $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}
dict set counts fill_taken_out [llength $fill]
dict set counts fill_removed [llength $fill_removed]
set file [open $reports/fill_removed.txt w]
puts $file [join [lsort $fill_removed] \n]
close $file
global_connect

# Destroy the wires of every net whose pins changed or sit on a changed cell
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set dirty [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
            set dirty 1
            break
        }
    }
    if {[$net getBTermCount] && [lsearch -exact $exit_bits [[lindex [$net getBTerms] 0] getName]] >= 0} {
        set dirty 1
    }
    if {$dirty} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $name
    }
}

# Route again the nets whose wires on M1 and M2 (with the vias from them) pass over a new or resized cell, within
# 0.1 um of its outline
# Held as fixed metal in the route, such wires short the cell's pins.
source $::env(FLOW_SCRIPTS)/hold_wires.tcl
set changed_insts {}
foreach name [dict keys $changed] {
    lappend changed_insts [$block findInst $name]
}
set over [destroy_wires_in $block [inst_boxes $changed_insts [expr {$dbu / 10}]] {M1 M2}]
dict set counts nets_over_cells [llength $over]
lappend rerouted {*}$over
dict set counts nets_rerouted [llength $rerouted]
set file [open $reports/rerouted_nets.txt w]
puts $file [join [lsort $rerouted] \n]
close $file

# Record what changed
set file [open $reports/changed_cells.txt w]
foreach name [lsort [dict keys $changed]] {
    set inst [$block findInst $name]
    puts $file "$name [[$inst getMaster] getName] [$inst getLocation]"
}
close $file
set file [open $reports/eco.txt w]
dict for {key value} $counts {
    puts $file "$key $value"
}
close $file
puts [exec cat $reports/eco.txt]
report_slack after

# Stage checks
check_placement -verbose
check_macros
check_supplies
check_test_enables

write_db $::env(STAGE_OUTPUT)
