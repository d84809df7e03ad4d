# Pin placement

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/pin_rows.tcl
suppress_message PPL 70

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Group the ports into buses by base name
set buses [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    regsub {\[\d+\]$} [$bterm getName] {} bus
    dict lappend buses $bus [$bterm getName]
}

# Clock at the middle of the north edge, where the top's trunk taps down
set middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list $middle $die_height] -pin_size {0.024 0.300} \
    -force_to_die_boundary
dict unset buses clk

set layers $::env(PIN_LAYERS)
switch $::env(DESIGN_NAME) {
    probe_lane {
        # Memory port on the south edge, in front of the staging channel
        set span $::env(MEMORY_PIN_SPAN)
        place_row [bits_of {mem_rd_* mem_req_*}] south [expr {$middle - $span / 2}] [expr {$middle + $span / 2}] $layers

        # North edge in thirds from west to east: results and lock releases, then dispatch and controls over the
        # context macros on both sides of the clock, then the hand-off to the engine
        set third [expr {$die_width / 3}]
        set west [bits_of {rsp_* rel_*}]
        set centre [bits_of {disp_* rst_n scan_* test_mode}]
        set east [bits_of {hand_*}]
        set half [expr {[llength $centre] / 2}]
        place_row $west north 2.0 $third $layers
        place_row [lrange $centre 0 [expr {$half - 1}]] north $third [expr {$middle - 1.0}] $layers
        place_row [lrange $centre $half end] north [expr {$middle + 1.0}] [expr {2 * $third}] $layers
        place_row $east north [expr {2 * $third}] [expr {$die_width - 2.0}] $layers
    }
    insert_engine {
        # Memory bus on the south edge, toward the rank arbiters
        set span $::env(MEMORY_PIN_SPAN)
        place_row [bits_of {mem_*}] south [expr {$middle - $span / 2}] [expr {$middle + $span / 2}] $layers

        # Hand-off, lock port, responses, configuration and controls on the north edge, toward the spine
        set west [bits_of {hand_* lock_*}]
        set east [bits_of {*}]
        place_row $west north 2.0 [expr {$middle - 1.0}] $layers
        place_row $east north [expr {$middle + 1.0}] [expr {$die_width - 2.0}] $layers
    }
}

if {[dict size $buses]} {
    error "pins: no place for [dict keys $buses]"
}

write_db $::env(STAGE_OUTPUT)
