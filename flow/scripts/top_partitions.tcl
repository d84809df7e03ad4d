# Partition placement

source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the instances of one partition, sorted by name
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Place the partition row
# Lanes 0 and 1 stand west of the engine and lanes 2 and 3 east of it, so that the hand-offs of each pair reach
# the engine without crossing it. Every partition keeps R0, because its pin edges face the south strip and the
# north spine.
set lanes [instances_of probe_lane]
set engine [instances_of insert_engine]
set order [list [lindex $lanes 0] [lindex $lanes 1] [lindex $engine 0] [lindex $lanes 2] [lindex $lanes 3]]
set x [[odb::dbDoubleProperty_find $block hpu_partition_x] getValue]
set y [[odb::dbDoubleProperty_find $block hpu_partition_y] getValue]
set channel [[odb::dbDoubleProperty_find $block hpu_channel] getValue]
foreach name $order {
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    set width [expr {double([[[$block findInst $name] getMaster] getWidth]) / $dbu}]
    puts [format "%-10s at x %8.3f to %8.3f, y %.3f" $name $x [expr {$x + $width}] $y]
    set x [expr {$x + $width + $channel}]
}

check_macros

write_db $::env(STAGE_OUTPUT)
