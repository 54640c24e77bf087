# ============================================================================
# cbr_func_1g6.sdc : functional mode of the 1.6 GHz grade, 1.6 GHz core clock
# The same block and layout as the 1.45 GHz grade (cbr_func.sdc). The clock
# is 625 ps; the port budgets of the neighbours are absolute and unchanged,
# and uncertainty and derates are those of the 1.45 GHz grade.
# ============================================================================

set period 625.0

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional operation holds scan shift off, which selects the data inputs of
# the scan flops and frees the macro enables.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# SRAM macros have a typical view only
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128 */fakeram7_256x34}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ---------------------------------------------------------------------------
# North interface: input stream from the rasterizer
# ---------------------------------------------------------------------------

set north_inputs  [get_ports {in_valid in_data[*] in_last}]
set north_outputs [get_ports in_ready]

set_input_delay  {*}$outside -max 270 $north_inputs
set_input_delay  {*}$outside -min 0   $north_inputs
set_output_delay {*}$outside -max 270 $north_outputs
set_output_delay {*}$outside -min 0   $north_outputs

# ---------------------------------------------------------------------------
# South interface: output stream to the comparator
# ---------------------------------------------------------------------------

set south_inputs  [get_ports out_ready]
set south_outputs [get_ports {out_valid out_data[*] out_last}]

set_input_delay  {*}$outside -max 300 $south_inputs
set_input_delay  {*}$outside -min 0   $south_inputs
set_output_delay {*}$outside -max 300 $south_outputs
set_output_delay {*}$outside -min 0   $south_outputs

# ---------------------------------------------------------------------------
# West interface: reset and test pins
# ---------------------------------------------------------------------------

# The chip's test logic does not speed up with the grade: the test pins keep
# 40% of the 1.45 GHz period, as an absolute budget
set test_budget 276

set west_inputs  [get_ports {rst_n scan_en scan_in[*]}]
set west_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$outside -max $test_budget $west_inputs
set_input_delay  {*}$outside -min 0            $west_inputs
set_output_delay {*}$outside -max $test_budget $west_outputs
set_output_delay {*}$outside -min 0            $west_outputs
