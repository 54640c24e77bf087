# ============================================================================
# settings.tcl : layout settings of the cbr level, by stage
# ============================================================================

source build/platform/platform.tcl

# ---------------------------------------------------------------------------
# Common
# ---------------------------------------------------------------------------

set design        cbr
set build_dir     build/cbr
set report_dir    build/cbr/reports
set threads       6
set netlist       build/cbr/synth.v
set sdc_shift     constraints/cbr_shift.sdc

# One layout serves both speed grades. The flow closes the 1.6 GHz grade's
# functional constraints, the tighter of the two; the routed stage is timed
# under each grade's constraints apart (grade, constraints, summary suffix).
set sdc_func      constraints/cbr_func_1g6.sdc
set func_grades {
  1g45 constraints/cbr_func.sdc     ""
  1g6  constraints/cbr_func_1g6.sdc _1g6
}

set liberty_slow  $platform_liberty_slow
set liberty_fast  $platform_liberty_fast
set lefs          [concat [list $platform_tech_lef] $platform_cell_lefs $platform_macro_lefs]

set site          $platform_site
set site_width    0.054
set row_height    0.270

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Outline frozen at RTL freeze, as the specification derives it
set core_rows         326
set core_sites        8150
set margin_x          2.700
set margin_y          0.540
set die_width         445.500
set die_height        89.100

# Starting utilization, from which the outline was sized for the freeze
# netlist's cells (um2, scan flops counted as placed). The placed design is
# measured against the core, not held to it.
set start_utilization 0.62
set freeze_cell_area  12208.0

# Taps, port buffers and repair add about 7% to the netlist's cell area
set placed_growth     1.07

# Regions from west to east on the 421.2 um floor, scaled with the core width.
# The input region holds the detector, whose words waiting for the vertex
# queue filled it at 55 um and spilled its cells into the bank's channel.
set floor_width       421.2
set region_entry      {0.0   15.0}
set region_input      {15.0  80.0}
set region_bank       {80.0  205.0}
set region_lanes      {205.0 345.0}
set region_library    {345.0 421.2}

# Macro masters and the indices in their instance names
set tile_master       fakeregfile_128x64
set tile_pattern      {g_buffer\D*(\d+)\D.*g_row\D*(\d+)\D.*g_col\D*(\d+)\D.*u_ram\W+u_macro$}
set library_master    fakeram_256x128
set library_pattern   {u_patch\W.*g_lib\D*(\d+)\D.*u_ram\W+u_macro$}
set queue_master      fakeram7_256x34
set queue_pattern     {u_vqueue\W.*g_bank\D*(\d+)\D.*u_ram\W+u_macro$}

# Vertex queue banks stacked against the bank region, or side by side on
# the north edge with the channel that the east bank's pins face
set queue_pair        0
set queue_channel     4.0

# The north pins run from the input region's west end to the east end of
# this region
set north_pins_region bank

# Keep-out around macros, and the gap between macro backs
set macro_halo        1.0
set macro_back_gap    0.5
set macro_pin_layer   M4

set tap_cell          $platform_tap_cell
set tap_distance      25

set pin_layer_h       M4
set pin_layer_v       M5

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set rail_width        0.018
set m5_width          0.120
set m5_spacing        0.072
set m5_pitch          5.400
set m5_offset         0.300
set m6_width          0.288
set m6_spacing        0.096
set m6_pitch          5.400
set m6_offset         0.513
set m7_width          0.576
set m7_spacing        0.384
set m7_pitch          3.600
set m7_offset         2.000
set m6_m7_cut_pitch   {0.34 0.08}
set macro_m5_pitch    2.160
set macro_m5_offset   1.000

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Plain flop to scan flop, same drive and flavour
set scan_swap {
  DFFHQNx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L  SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L  SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set scan_enable_port  scan_en
set scan_chains       16
set scan_exclude      {^u_reset\W+u_sync\W+stage[12](\W|$)}
set scan_exclude_count 2

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density     0.68
set signal_layers     M2-M7
set clock_layers      M4-M7
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* ICG* DHL* DLL*}
set path_count        10

# ---------------------------------------------------------------------------
# Scan stitching
# ---------------------------------------------------------------------------

set scan_flop_pattern   SDFH*
set scan_in_port        scan_in
set scan_out_port       scan_out

# Scan ports move to their chain's band; keep this far from other west pins
set scan_pin_clearance  0.5

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

set clock_port          clk
set clock_root_buffer   BUFx12_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew      30
set clock_max_slew      60

# Clock wires are estimated as M5, where the tree is routed. The platform's
# clock estimate has about two and a half times M5's resistance.
set clock_wire_layer    M5

# Repair margins in ps, kept for what extraction adds to the estimates
set setup_margin        10
set hold_margin         10

# The repair on global routes aims further: on route-15's first runs it met
# +17.6 ps at 1.6 GHz by its own estimate, and the global route after it
# gave -24.5 ps
set route_setup_margin  40

# Slew margin in percent of the routed repair's design repair, kept for what
# the spares stage adds to a net; none where empty
set routed_slew_margin  ""

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set route_threads       8

# M5 is kept off the register files' pin columns and this far beyond them
set pin_column_layer    M5
set pin_column_guard    0.048

# Global routing counts every track. With a quarter held back, the M6 tracks
# over the patch library and the mouths of its channels overflowed.
set route_adjustment    0.0

# Detailed routing starts only while register paths miss by less than this
set route_wns_gate      -30
set filler_cells        {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set rc_rules            $platform_rc_rules

# The tool's own extraction options come from the make include. They let a
# layout with router violations still be timed; the stage summaries count
# those violations.
set extract_args        {}
if {[info exists ::env(EXTRACT_ARGS)]} {
  set extract_args $::env(EXTRACT_ARGS)
}

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

set view_dir            build/cbr/views
set view_sdc            build/cbr/views/cbr_model.sdc
set view_liberty [dict create \
  ss $platform_liberty_slow \
  tt $platform_liberty_typical \
  ff $platform_liberty_fast]

# ---------------------------------------------------------------------------
# Derivative layouts
# ---------------------------------------------------------------------------

# A derivative layout is these settings with a file of its own sourced last,
# which make names in LAYOUT_SETTINGS (flow/short_settings.tcl for the
# derivative cbr_short). The base layout names none.
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}

# ---------------------------------------------------------------------------
# Tool settings
# ---------------------------------------------------------------------------

# Settings of the layout tool's own, which the make include names in
# PNR_SETTINGS (tools/). Each stage calls this after its constraints.
proc tool_settings {} {
  if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    uplevel #0 [list source $::env(PNR_SETTINGS)]
  }
}
