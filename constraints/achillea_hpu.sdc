# Achillea-HPU constraints

if {![info exists clk_period]} {
    set clk_period 1111.0
}
if {![info exists scan_shift]} {
    set scan_shift 0
}
set mgmt_period 10000.0

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name mgmt_clk -period $mgmt_period [get_ports mgmt_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set mgmt [at_mean_arrival mgmt_clk]

# Give a port its functional budget, or half the period in scan shift, where every port shifts at 100 MHz
proc port_budget {functional} {
    if {$::scan_shift} {
        return [expr {0.5 * $::clk_period}]
    }
    return $functional
}

# Host port on the west edge
set host_inputs [get_ports {host_req_valid host_req_data[*] host_rsp_ready}]
set host_outputs [get_ports {host_req_ready host_rsp_valid host_rsp_data[*]}]
set_input_delay {*}$core -max [port_budget 500] $host_inputs
set_input_delay {*}$core -min 0 $host_inputs
set_output_delay {*}$core -max [port_budget 500] $host_outputs
set_output_delay {*}$core -min 0 $host_outputs

# Rank memory ports on the south edge
# The port registers are closed against B0's budget of 555 ps from the start, which covers A0's 445 ps, so that
# the B0 revision needs no new flops.
set rank_inputs [get_ports {rank*_req_ready rank*_rd_valid rank*_rd_data[*]}]
set rank_outputs [get_ports {rank*_req_valid rank*_req_write rank*_req_addr[*] rank*_req_wdata[*] rank*_req_wstrb[*]
    rank*_rd_ready}]
set_input_delay {*}$core -max [port_budget 555] $rank_inputs
set_input_delay {*}$core -min 0 $rank_inputs
set_output_delay {*}$core -max [port_budget 555] $rank_outputs
set_output_delay {*}$core -min 0 $rank_outputs

# Pass-through bus, in on the east edge and out on the west
set pass_inputs [get_ports {pt_in_valid pt_in_data[*]}]
set pass_outputs [get_ports {pt_out_valid pt_out_data[*]}]
set_input_delay {*}$core -max [port_budget 390] $pass_inputs
set_input_delay {*}$core -min 0 $pass_inputs
set_output_delay {*}$core -max [port_budget 390] $pass_outputs
set_output_delay {*}$core -min 0 $pass_outputs

# Register port in the management clock, half its period
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$mgmt -max [expr {0.5 * $mgmt_period}] $register_inputs
set_input_delay {*}$mgmt -min 0 $register_inputs
set_output_delay {*}$mgmt -max [expr {0.5 * $mgmt_period}] $register_outputs
set_output_delay {*}$mgmt -min 0 $register_outputs

# Scan ports, half the period of each chain's clock
# Chains 0 to 14 shift in the core clock and chain 15 in the management clock.
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
    scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
    scan_out[14]}]
set_input_delay {*}$core -max [expr {0.5 * $clk_period}] $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max [expr {0.5 * $clk_period}] $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$mgmt -max [expr {0.5 * $mgmt_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$mgmt -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$mgmt -max [expr {0.5 * $mgmt_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$mgmt -min 0 [get_ports {scan_out[15]}]

# Resets
# Both resets are asserted asynchronously and released through synchronizers in each destination domain, so
# removal is not timed. The bound of one core cycle keeps the route to the synchronizers short enough for the
# reset to reach every one of them within the same edge.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n mgmt_rst_n}]
set_false_path -hold -from [get_ports {rst_n mgmt_rst_n}]

# Register port crossing into the core clock
# The request, address, write data and direction are captured together in management registers, and only the
# captured request is synchronized in the core clock. Address, data and direction load only at an edge that finds
# the captured request low and then hold until the next request, so they settle at least two core cycles before the
# core uses them. One core cycle of wire and logic is therefore ample for them and for the request into its first
# synchronizer stage. Hold is not checked across the crossing.
set register_captures [get_cells {u_register_port.request_q* u_register_port.access_write* u_register_port.access_word*
    u_register_port.access_wdata*}]
set_max_delay -ignore_clock_latency $clk_period -from $register_captures -to [get_clocks clk]
set_false_path -hold -from $register_captures -to [get_clocks clk]

# Acknowledge and read data crossing into the management clock
# The acknowledge is synchronized in the management clock, and the read data is held from before the core
# raises the acknowledge until the request falls, so one core cycle of wire and logic is ample. Hold is not
# checked across the crossing.
set_max_delay -ignore_clock_latency $clk_period -from [all_registers -clock clk] \
    -to [all_registers -clock mgmt_clk]
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock mgmt_clk]
