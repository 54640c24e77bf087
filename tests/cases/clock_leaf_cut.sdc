# ============================================================================
# clock_leaf_cut.sdc : bad input, one leaf clock buffer cut off
# ============================================================================

# The first leaf buffer's arcs are disabled, so its registers get no clock
# arrival, which the clock report must refuse
set_disable_timing [lindex [get_cells clkbuf_leaf_*] 0]
