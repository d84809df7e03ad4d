# Shift constraints on a gated scan flop

# The constraint check must stop when the shift mode holds test_mode at 1, which OpenSTA reads as a stopped clock
# behind the gate, and must pass the same netlist with test_mode timed as an input.
set platform $::env(FLOW_HOME)/platforms/asap7
set case [file dirname [file normalize [info script]]]
source $platform/liberty_suppressions.tcl
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $case/gated_shift.v
link_design gated_shift
source $::env(PROJECT_DIR)/flow/scripts/stage_checks.tcl

# Constrain the shift clock and ports
create_clock -name clk -period 10000 [get_ports clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay -clock clk -max 5000 $inputs
set_input_delay -clock clk -min 0 $inputs
set_output_delay -clock clk -max 5000 [all_outputs]
set_output_delay -clock clk -min 0 [all_outputs]
set report [file join $::env(PROJECT_DIR) build flow shift_gate_setup.txt]

# Check with test_mode timed as an input
if {[catch {check_constraints $report} message]} {
    puts "FAIL check_constraints stopped with test_mode free: [lindex [split $message \n] 0]"
    exit 1
}
puts "ok   check_constraints passed with test_mode free"

# Check with test_mode held at 1
set_case_analysis 1 [get_ports test_mode]
if {[catch {check_constraints $report} message]} {
    puts "ok   check_constraints stopped with test_mode held at 1: [lindex [split $message \n] 0]"
} else {
    puts "FAIL check_constraints accepted test_mode held at 1"
    exit 1
}
puts "shift gate: PASS"
