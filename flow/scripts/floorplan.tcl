# Floorplan

source $::env(FLOW_SCRIPTS)/load.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_verilog $::env(STAGE_INPUT)
link_design $::env(DESIGN_NAME)

# Measure the synthesized area
# Flops are counted as the scan flops that replace them before placement, so that the starting utilization
# holds for the layout that is placed.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Derive the outline
# The height comes from the level above. The width holds cells and macros at the starting utilization and is
# rounded up to 0.432 um, a common multiple of the site width and the M4 and M5 pitches.
set margin $::env(CORE_MARGIN)
set height $::env(DIE_HEIGHT)
if {$::env(DIE_WIDTH) ne ""} {
    set width $::env(DIE_WIDTH)
} else {
    set core_height [expr {$height - 2 * $margin}]
    set core_width [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0) / $core_height}]
    set width [expr {ceil(($core_width + 2 * $margin) / 0.432) * 0.432}]
}
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Outline %.3f x %.3f um, cells %.1f um2, macros %.1f um2, starting utilization %.1f%%" \
    $width $height $cell_area $macro_area $utilization]

initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
    -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Keep the derivation with the layout for the floorplan check
odb::dbDoubleProperty_create $block hpu_cell_area $cell_area
odb::dbDoubleProperty_create $block hpu_macro_area $macro_area
odb::dbDoubleProperty_create $block hpu_start_utilization $utilization

write_db $::env(STAGE_OUTPUT)
