# Achillea-HPU, scan shift mode

# Leave test_mode and scan_en free as inputs with the shift budget
# OpenSTA passes no rising edge through an ICG whose SE pin is held at 1, so a case value on test_mode would
# leave every register behind a clock gate without a clock. As a timed input it lets the clock through every
# gate, so shift setup and hold, and the fall of scan_en before capture, are checked at every scan flop.

set clk_period 10000.0
set scan_shift 1
source [file join [file dirname [file normalize [info script]]] achillea_hpu.sdc]
