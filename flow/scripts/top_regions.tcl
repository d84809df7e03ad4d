# Pass-through stage placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]

# Find the partitions by master, west to east
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partitions [list $inst [lindex [$inst getLocation] 0]]
    }
}
set partitions [lmap entry [lsort -integer -index 1 $partitions] {lindex $entry 0}]
set west_box [[lindex $partitions 0] getBBox]
set east_box [[lindex $partitions end] getBBox]

# Collect a stage's cells and the port buffers on its side of the bus
proc stage_cells {prefix ports} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    foreach bterm [$block getBTerms] {
        if {![string match $ports [$bterm getName]]} continue
        foreach iterm [[$bterm getNet] getITerms] {
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend found [$iterm getInst]
            }
        }
    }
    return $found
}

# Fence a group of cells into one box
proc fence {name cells x_min y_min x_max y_max} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x_min $y_min $x_max $y_max
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "Fence %s: %d cells in %.1f x %.1f um" $name [llength $cells] \
        [expr {($x_max - $x_min) / double([$block getDbUnitsPerMicron])}] \
        [expr {($y_max - $y_min) / double([$block getDbUnitsPerMicron])}]]
}

# Stage one fills the strip east of the last partition, beside the pass-through entry
set cells [stage_cells u_pass_through.u_stage_east. pt_in_*]
fence pass_east $cells [expr {[$east_box xMax] + $keepout}] [$core yMin] [$core xMax] [$core yMax]

# Stage two sits in the north-west corner, over the front end and the west end of the spine, near both the A0
# exit on the west edge and the B0 exit on the north edge
set cells [stage_cells u_pass_through.u_stage_west. pt_out_*]
set reach [expr {round($::env(PASS_WEST_REACH) * $dbu)}]
fence pass_west $cells [$core xMin] [expr {[$west_box yMax] + $keepout}] [expr {[$west_box xMin] + $reach}] [$core yMax]

# Place the stages in their fences ahead of the rest
# The timing-driven placer stops on nets that reach into a fence (RSZ-2008 in its rebuffering), so both stages are
# placed and legalized first and held there while the rest is placed, and the fences are removed. This first pass
# places by wire length alone, because the routability pass inflates the cells of the narrow channels beyond what
# legalization can fit back.
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
detailed_placement
set held_cells {}
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $inst setPlacementStatus FIRM
        lappend held_cells $inst
    }
}
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
