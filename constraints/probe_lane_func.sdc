# Probe lane, functional mode

# Hold scan shift and test mode off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set clk_period 1111.0
source [file join [file dirname [file normalize [info script]]] probe_lane.sdc]
