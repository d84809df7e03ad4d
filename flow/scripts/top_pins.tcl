# Top pin placement

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/pin_rows.tcl
suppress_message PPL 70

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set middle [expr {$die_height / 2}]

# Group the ports into buses by base name
set buses [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    regsub {\[\d+\]$} [$bterm getName] {} bus
    dict lappend buses $bus [$bterm getName]
}

# Clock at the middle of the west edge, where the trunk enters
place_pin -pin_name clk -layer M6 -location [list 0 $middle] -pin_size {0.300 0.032} -force_to_die_boundary
dict unset buses clk

set vertical {M5 M7}
set horizontal {M4 M6}

# Rank ports on the south edge, each below its lane
# The lanes are found by their master and taken in name order, which is their order from west to east.
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "probe_lane"} {
        lappend lanes [$inst getName]
    }
}
set rank 0
foreach name [lsort -dictionary $lanes] {
    set box [[$block findInst $name] getBBox]
    set west [expr {double([$box xMin]) / $dbu + 1.0}]
    set east [expr {double([$box xMax]) / $dbu - 1.0}]
    place_row [bits_of [list rank${rank}_req_* rank${rank}_rd_*]] south $west $east $vertical
    incr rank
}

# West edge
# The register and host ports and the resets take the south half, nearest the front end. The pass-through exit
# takes the north half, next to stage two in the north-west corner.
place_row [bits_of {reg_* host_rsp_* host_req_*}] west 2.0 [expr {$middle - 3.0}] $horizontal
place_row [bits_of {rst_n mgmt_clk mgmt_rst_n}] west [expr {$middle - 3.0}] [expr {$middle - 0.5}] $horizontal
place_row [bits_of {pt_out_*}] west [expr {$middle + 1.0}] [expr {$die_height - 2.0}] $horizontal

# Pass-through entry on the east edge
place_row [bits_of {pt_in_*}] east 2.0 [expr {$die_height - 2.0}] $horizontal

# Scan ports on the north edge's east half
# The west 160 um of the north edge carries no pin, because B0 moves the pass-through exit there.
place_row [bits_of {scan_* test_mode}] north [expr {$die_width / 2}] [expr {$die_width - 2.0}] $vertical

if {[dict size $buses]} {
    error "pins: no place for [dict keys $buses]"
}

write_db $::env(STAGE_OUTPUT)
