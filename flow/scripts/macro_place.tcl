# Macro placement

source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find the macros of one master, sorted by instance name
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc macro_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

switch $::env(DESIGN_NAME) {
    probe_lane {
        # Staging cluster
        # Macro b holds beat b. The four form a 2 x 2 cluster in the south half, flush with the west and east core
        # edges so that no sliver of rows is left beside them. The west column is mirrored, so every pin edge faces
        # the central channel that holds the beat write data and the slot comparators.
        set staging [macros_of fakeram7_64x256]
        if {[llength $staging] != 4} {
            error "expected 4 staging macros, found [llength $staging]"
        }
        lassign [macro_size fakeram7_64x256] width height
        set west $core_left
        set east [expr {$core_right - $width}]
        set south [expr {$core_bottom + $::env(STAGING_SOUTH)}]
        set north [expr {$south + $height + $::env(STAGING_ROW_GAP)}]
        place_macro -macro_name [lindex $staging 0] -location [list $west $south] -orientation MY
        place_macro -macro_name [lindex $staging 1] -location [list $east $south] -orientation R0
        place_macro -macro_name [lindex $staging 2] -location [list $west $north] -orientation MY
        place_macro -macro_name [lindex $staging 3] -location [list $east $north] -orientation R0
        set channel [expr {$east - $west - $width}]
        puts [format "Staging channel %.2f um wide" $channel]
        if {$channel < $::env(STAGING_CHANNEL)} {
            error "the staging channel is narrower than $::env(STAGING_CHANNEL) um"
        }

        # Context macros
        # The three stand in one column above the north end of the channel, next to the dispatch input, with their
        # pins facing west into open rows.
        set context [macros_of fakeram_32x46]
        if {[llength $context] != 3} {
            error "expected 3 context macros, found [llength $context]"
        }
        lassign [macro_size fakeram_32x46] context_width context_height
        set x [expr {($core_left + $core_right - $context_width) / 2}]
        set y [expr {$north + $height + $::env(CONTEXT_GAP)}]
        foreach name $context {
            place_macro -macro_name $name -location [list $x $y] -orientation R0
            set y [expr {$y + $context_height + $::env(CONTEXT_GAP)}]
        }
    }
    insert_engine {
        # Chain stack
        # Both macros stand in one column against the west edge, mirrored so that their pins face the channel to
        # the east. The column is centred, leaving room for port logic at both ends.
        set pairs [macros_of fakeram_256x128]
        set steps [macros_of fakeram7_256x34]
        if {[llength $pairs] != 1 || [llength $steps] != 1} {
            error "expected one fakeram_256x128 and one fakeram7_256x34"
        }
        lassign [macro_size fakeram_256x128] pairs_width pairs_height
        lassign [macro_size fakeram7_256x34] steps_width steps_height
        set column [expr {$pairs_height + $::env(STACK_GAP) + $steps_height}]
        set y [expr {($core_bottom + $core_top - $column) / 2}]
        place_macro -macro_name [lindex $pairs 0] -location [list $core_left $y] -orientation MY
        set y [expr {$y + $pairs_height + $::env(STACK_GAP)}]
        place_macro -macro_name [lindex $steps 0] -location [list $core_left $y] -orientation MY
    }
}

check_macros

write_db $::env(STAGE_OUTPUT)
