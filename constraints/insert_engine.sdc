# Insertion engine constraints

source [file join [file dirname [file normalize [info script]]] hpu_partition.sdc]

# SRAM derates
# The macros have only a typical Liberty view, so their delays get twice the core derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]
