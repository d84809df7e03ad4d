# Achillea-HPU, scan shift mode

# Hold test mode on, which opens every clock gate. Leave scan_en free, so that its fall before capture is timed.
set_case_analysis 1 [get_ports test_mode]

set clk_period 10000.0
set scan_shift 1
source [file join [file dirname [file normalize [info script]]] achillea_hpu.sdc]
