# ============================================================================
# route.tcl : global and detailed routing, fill
# ============================================================================

source flow/settings.tcl
source flow/summary.tcl
source flow/pin_columns.tcl
set_thread_count $route_threads

define_corners slow fast
foreach lib $liberty_slow {
  read_liberty -corner slow $lib
}
foreach lib $liberty_fast {
  read_liberty -corner fast $lib
}
read_db $build_dir/cts.odb

set ::clock_tree_built 1
read_sdc $sdc_func
tool_settings
set_propagated_clock [all_clocks]
source $platform_layer_rc
set_wire_rc -clock -layer $clock_wire_layer

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

set congestion_report $report_dir/route_congestion.rpt
file delete -force $congestion_report

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

global_route -congestion_report_file $congestion_report -allow_congestion
set first_overflow [overflow_tracks $congestion_report]

estimate_parasitics -global_routing
write_summary route_global_first func $first_overflow not_routed

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
file delete -force $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
check_placement

estimate_parasitics -global_routing
set overflow [overflow_tracks $congestion_report]
write_summary route_global func $overflow not_routed
report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $report_dir/route_global_paths.rpt

# Detailed routing starts only from a global route without overflow and with
# register timing nearly met, since it mends neither. Paths from port to port
# are left out, as their budgets alone leave the worst of them short.
set internal_slack [internal_setup_slack]
if {$overflow > 0 || $internal_slack < $route_wns_gate} {
  error [format "global route not ready for detailed routing: overflow %d tracks, register setup slack %.1f ps" \
    $overflow $internal_slack]
}

# ---------------------------------------------------------------------------
# Register file pin columns
# ---------------------------------------------------------------------------

# The obstructions go in only after the repair on global routes, since the
# global router reads them too and its routes then cost the port paths over
# the north macros slack in the repair (flow/pin_columns.tcl).
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
add_pin_columns

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

set antenna_count [check_antennas -report_file $report_dir/route_antennas_global.rpt]
if {$antenna_count > 0} {
  repair_antennas
}

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

detailed_route \
  -output_drc           $report_dir/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -verbose 1
set drc_count [detailed_route_num_drvs]

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------

# Extraction drops the router's patches, so the database goes out first
write_db  $build_dir/route.odb
write_def $build_dir/route.def

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $rc_rules {*}$extract_args
write_spef $build_dir/route.spef
read_spef -corner slow $build_dir/route.spef
read_spef -corner fast $build_dir/route.spef

check_antennas -report_file $report_dir/route_antennas.rpt
write_summary route func $overflow $drc_count
report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $report_dir/route_paths.rpt
report_checks -path_delay min -group_path_count $path_count -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $report_dir/route_hold_paths.rpt
