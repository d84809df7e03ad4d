# Stage checks on a bad lane

# Each check must stop on the fault planted for it: a constraint naming a missing port, macro pins and scan
# inputs that no clock or input delay reaches, two staging macros on top of one another, and a flop whose supply
# pin is on no net.
set platform $::env(FLOW_HOME)/platforms/asap7
set case [file dirname [file normalize [info script]]]
source $platform/liberty_suppressions.tcl
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeram_32x46.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_32x46.lef
read_def $case/../check_floorplan_bad/lane.def
source $::env(PROJECT_DIR)/flow/scripts/stage_checks.tcl

set missed 0
proc expect_stop {check script} {
    if {[catch {uplevel #0 $script} message]} {
        puts "ok   $check stopped: [lindex [split $message \n] 0]"
    } else {
        puts "FAIL $check accepted the bad lane"
        incr ::missed
    }
}

# Run each check on its fault
expect_stop read_constraints {read_constraints $case/lane.sdc}
expect_stop check_constraints {check_constraints [file join $::env(PROJECT_DIR) build flow stage_checks_bad_setup.txt]}
expect_stop check_macros {
    set stage1 [[ord::get_db_block] findInst stage1]
    $stage1 setPlacementStatus PLACED
    $stage1 setLocation 1080 5400
    $stage1 setPlacementStatus FIRM
    check_macros
}
expect_stop check_supplies {
    [[[ord::get_db_block] findInst flop3] findITerm VDD] disconnect
    check_supplies
}

if {$missed} {
    puts "stage checks: FAIL, $missed check(s) accepted a bad input"
    exit 1
}
puts "stage checks: PASS, every check stopped on its fault"
