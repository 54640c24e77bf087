# ============================================================================
# handoff_sources.sdc : hand-off constraints that lean on a helper outside
# ============================================================================

create_clock -name clk -period 689.6 [get_ports clk]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 270 [get_ports in_valid]
