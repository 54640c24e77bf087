# ============================================================================
# clock_register_off_tree.sdc : bad input, a register clocked off the tree
# ============================================================================

# The first flop's clock pin leaves its leaf net and takes a propagated clock
# of its own, so that the timer clocks a register the tree does not reach
set stray_pin [lindex [get_pins -hierarchical *DFF*/CLK] 0]
disconnect_pin [get_full_name [get_nets -of_objects $stray_pin]] [get_full_name $stray_pin]
create_clock -name stray -period 689.6 $stray_pin
set_propagated_clock [get_clocks stray]
