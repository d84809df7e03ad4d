# Top placement

source $::env(FLOW_SCRIPTS)/load.tcl

read_constraints $::env(FLOW_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Buffer the ports so that the level above sees one known driver and load
buffer_ports

# Fence every unit into its region
source $::env(FLOW_SCRIPTS)/$::env(PLACE_REGIONS)

# Place by wire length inside the fences
# The fences decide where every register stands, so the placer is not run timing-driven. With fences, its
# rebuffering stops on nets that reach into one (RSZ-2008), and even with virtual repair only, its first
# repair of the unbuffered netlist had not ended after 30 minutes.
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Remove the fences, so that repair can put its buffers where the nets need them
foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# Join the scan chains by location, then end each chain at a flop beside its output port
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/scan_terminals.tcl

# Give every tie load its own tie cell nearby
foreach {cell pin} [concat $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    set library [get_full_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout $library/$cell/$pin
}

# Repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup once the placement is legal
# Gate cloning is left out: it cloned the host port's clock gate, and the clone's registers then got no clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_last_gasp -skip_gate_cloning
detailed_placement
global_connect

# Stage checks
check_placement -verbose
check_macros
check_supplies
check_constraints $::env(STAGE_DIR)/check_setup.txt

# Count cells by kind and Vt
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 buffers 0 macros 0 taps 0 L 0 R 0 SL 0]
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macros
        continue
    }
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    dict incr counts cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt
    dict incr counts $vt
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} $name]} {
        dict incr counts flops
    }
    if {[string match SDFH* $name]} {
        dict incr counts scan_flops
    }
    if {[string match ICG* $name]} {
        dict incr counts clock_gates
    }
    if {[regexp {^(BUF|HB)} $name]} {
        dict incr counts buffers
    }
}
set file [open $reports/cells.txt w]
dict for {key value} $counts {
    puts $file "$key $value"
}
puts $file [format "cell_area_um2 %.1f" $area]
puts $file [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts SL] / max([dict get $counts cells], 1)}]]
close $file
puts [exec cat $reports/cells.txt]

write_db $::env(STAGE_OUTPUT)

# Layout picture
# At the top's size a cell row is less than a pixel tall, and the viewer then draws no standard cells at all, so
# the picture shows the placement density over the partitions instead.
proc save_density_picture {path} {
    gui::clear_highlights -1
    gui::clear_selections
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    save_image -resolution [expr {$height / 700.0}] $path
}
gui::show "save_density_picture $reports/placement.png" false
