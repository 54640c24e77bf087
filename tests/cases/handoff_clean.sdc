# ============================================================================
# handoff_clean.sdc : self-contained constraints of a hand-off case
# ============================================================================

current_design cbr
create_clock -name clk -period 689.6000 [get_ports {clk}]
set_clock_uncertainty -setup 20.0000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 270.0000 -clock [get_clocks {clk}] -max -add_delay \
    -reference_pin [get_pins {u_input.g_entry[0].valid$_DFF_P_/CLK}] [get_ports {in_valid}]
set_case_analysis 0 [get_ports {scan_en}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_256x34/fakeram7_256x34}]
