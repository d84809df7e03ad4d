# Fill and final checks

source $::env(FLOW_SCRIPTS)/load_corners.tcl
source $::env(FLOW_SCRIPTS)/backend_checks.tcl

set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# Narrow the M4 landing of the supply vias on the SRAMs' pins
# The grid generator draws each M4-M5 via to the crossing of the SRAM's 96 nm M4 supply pin and the M5 strap, so
# the via's M4 is 96 nm tall. The kit's rule M4.W.3 forbids an M4 width that is an even multiple of the 24 nm
# minimum, and the SRAM models have no layout whose pin could merge with that shape: the top's sign-off found 1,480
# such markers inside the partitions, on windows that the partitions' own sampled runs did not check. The landing is
# narrowed to 72 nm, inside the pin, with the cuts where they were. Only the via's own definition changes, and no
# route comes near it, since the SRAMs obstruct M4.
proc narrow_m4_landings {block} {
    set narrowed 0
    foreach via [$block getVias] {
        if {![$via hasParams]} continue
        set params [$via getViaParams]
        if {[[$params getBottomLayer] getName] ne "M4"} continue
        set rows [$params getNumCutRows]
        set height [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing] \
            + 2 * [$params getYBottomEnclosure]}]
        if {$height % 48 != 0 || [$params getYBottomEnclosure] < 12} continue
        $params setYBottomEnclosure [expr {[$params getYBottomEnclosure] - 12}]
        $via setViaParams $params
        puts "Via [$via getName]: M4 landing narrowed from $height to [expr {$height - 24}] nm"
        incr narrowed
    }
    return $narrowed
}
narrow_m4_landings [ord::get_db_block]

# Fill every free site, so that the wells and rails run unbroken along each row
filler_placement $::env(FILL_CELLS)
global_connect

# Final checks
check_placement -verbose
check_macros
check_supplies
check_test_enables
count_cells $reports

# Write the database, DEF and netlist before extraction, which drops the router's patches
write_db $::env(STAGE_OUTPUT)
write_def $::env(STAGE_DIR)/final.def
write_verilog $::env(STAGE_DIR)/final.v

# Layout picture
set ::image_path $reports/layout.png
gui::show "source $::env(FLOW_SCRIPTS)/save_layout.tcl" false

# Extract the wires for the timing reports and the views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/final.spef
