# ============================================================================
# lvs_netlist.tcl : netlist of every placed cell, with supplies
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

foreach lib $liberty_slow {
  read_liberty $lib
}
read_db $build_dir/final.odb

# Taps and fillers stay in, and the supply pins are written, so that the
# netlist matches the GDS at the chip's LVS
write_verilog -include_pwr_gnd $build_dir/cbr_lvs.v
