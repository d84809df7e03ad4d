# Top floorplan

source $::env(FLOW_SCRIPTS)/load.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [concat $::env(ADDITIONAL_LEFS) $::env(PARTITION_LEFS)] {
    read_lef $lef
}
read_verilog $::env(STAGE_INPUT)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Snap a length to the placement grid
# Partitions stand on multiples of 0.432 um in x and 2.16 um in y, so that their rows, sites and M1 to M5 tracks
# fall on the top's own.
proc snap {length step} {
    return [expr {round($length / $step) * $step}]
}

# Read the partition outlines from their views
set lane [$db findMaster probe_lane]
set engine [$db findMaster insert_engine]
if {$lane eq "NULL" || $engine eq "NULL"} {
    error "floorplan: the partition views are not loaded"
}
set lane_width [expr {double([$lane getWidth]) / $dbu}]
set engine_width [expr {double([$engine getWidth]) / $dbu}]
set partition_height [expr {double([$lane getHeight]) / $dbu}]
if {[$engine getHeight] != [$lane getHeight]} {
    error "floorplan: the partitions differ in height"
}
puts [format "Partitions: lane %.3f x %.3f um, engine %.3f x %.3f um" $lane_width $partition_height \
    $engine_width $partition_height]

# Count the partition columns that the netlist holds
set lanes 0
set engines 0
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        probe_lane { incr lanes }
        insert_engine { incr engines }
    }
}
if {$lanes != 4 || $engines != 1} {
    error "floorplan: expected 4 lanes and 1 engine, the netlist has $lanes and $engines"
}

# Derive the outline
# Columns from west to east: the front end, the five partitions with a channel between each pair, and the strip
# for pass-through stage one at the east edge. The south strip and the north spine frame the partition row.
set margin $::env(CORE_MARGIN)
set front_end [snap [expr {$margin + $::env(FRONT_END_WIDTH)}] 0.432]
set channel [snap $::env(CHANNEL_WIDTH) 0.432]
set partitions [expr {4 * $lane_width + $engine_width + 4 * $channel}]
set width [snap [expr {$front_end + $partitions + $::env(EAST_STRIP_WIDTH) + $margin}] 0.432]
set south [snap [expr {$margin + $::env(SOUTH_STRIP_HEIGHT)}] 2.16]
set height [snap [expr {$south + $partition_height + $::env(NORTH_SPINE_HEIGHT) + $margin}] 2.16]
puts [format "Outline %.3f x %.3f um, aspect %.2f, partition row at x %.3f and y %.3f, channels %.3f um" \
    $width $height [expr {$width / $height}] $front_end $south $channel]

initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
    -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Keep the column origins for macro placement and the floorplan check
odb::dbDoubleProperty_create $block hpu_partition_x $front_end
odb::dbDoubleProperty_create $block hpu_partition_y $south
odb::dbDoubleProperty_create $block hpu_channel $channel

write_db $::env(STAGE_OUTPUT)
