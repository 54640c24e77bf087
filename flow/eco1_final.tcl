# ============================================================================
# eco1_final.tcl : ECO 1 layout saved, extracted and timed
# ============================================================================

source flow/settings.tcl
source flow/summary.tcl
source flow/routed_timing.tcl
set_thread_count $route_threads

set eco_dir    build/cbr_eco1
set report_dir $eco_dir/reports

define_corners slow fast
foreach lib $liberty_slow {
  read_liberty -corner slow $lib
}
foreach lib $liberty_fast {
  read_liberty -corner fast $lib
}
foreach lef $lefs {
  read_lef $lef
}
read_def $eco_dir/final.def

set ::clock_tree_built 1
read_sdc $sdc_func
tool_settings
set_propagated_clock [all_clocks]
source $platform_layer_rc

write_db $eco_dir/final.odb

# ---------------------------------------------------------------------------
# Checks of the routed wires
# ---------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
check_antennas -report_file $report_dir/eco1_antennas.rpt
check_placement

# ---------------------------------------------------------------------------
# Sign-off timing of both grades and shift
# ---------------------------------------------------------------------------

read_extraction $eco_dir/final.spef
routed_timing eco1 0 0
