# Tap and end cells

source $::env(FLOW_SCRIPTS)/load.tcl

# Cut the rows around each macro by its keep-out, then tap the rows that remain
set keepout $::env(MACRO_KEEPOUT)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $keepout -halo_width_y $keepout

write_db $::env(STAGE_OUTPUT)
