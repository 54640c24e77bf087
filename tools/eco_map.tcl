# ============================================================================
# eco_map.tcl : gatesyn mapping of ECO logic onto spare cells
# ============================================================================

# Arguments: output netlist, the logic's Verilog and constraints, then the
# spare cell names
set out_file    [lindex $argv 0]
set logic_file  [lindex $argv 1]
set sdc_file    [lindex $argv 2]
set spare_cells [lrange $argv 3 end]

source build/platform/platform.tcl

set_thread_count 1

# Spares are LVT, so only the LVT libraries are read
read_liberty {*}[lsearch -all -inline $platform_liberty_slow *_LVT_*]

set_dont_use [get_lib_cells *]
unset_dont_use $spare_cells

read_rtl -top eco_logic $logic_file
link_design

# The inputs' arrivals and the outputs' required times are the layout's
read_sdc $sdc_file
synthesize
write_netlist -flat $out_file
