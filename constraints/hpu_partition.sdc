# Partition clock and port budgets

if {![info exists clk_period]} {
    set clk_period 1111.0
}

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Half-cycle port budgets
# Every port is driven by a flop and captured by a flop within two cells of the pin, on both sides of the
# boundary, so each partition gets half the period and the top route the other half.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half_period [expr {0.5 * $clk_period}]
set_input_delay {*}$outside -max $half_period [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $half_period [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
