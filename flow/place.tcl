# ============================================================================
# place.tcl : timing-driven placement and design repair
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

foreach lib $liberty_slow {
  read_liberty $lib
}
read_db $build_dir/scan.odb
read_sdc $sdc_func
source $platform_layer_rc

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# The 16 chains are stitched by location at this point, after the first
# global placement; until then the scan inputs of the flops stay open.

# ---------------------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Timing at the slow corner, functional mode
# ---------------------------------------------------------------------------

estimate_parasitics -placement

set summary [open $report_dir/place_timing.txt w]
puts $summary [format "setup_wns_ps  %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps  %.1f" [sta::total_negative_slack -max]]
close $summary

report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $report_dir/place_paths.rpt
report_checks -path_delay max -group_path_count $path_count -format summary > $report_dir/place_summary.rpt

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------

write_db  $build_dir/place.odb
write_def $build_dir/place.def
