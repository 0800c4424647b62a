# Tile taps

# Place taps and end caps
# Taps stand 25 um apart in each row, which keeps every cell inside the
# kit's 30 um from a tap in both of its wells.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)
