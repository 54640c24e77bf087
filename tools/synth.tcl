# ============================================================================
# synth.tcl : gatesyn synthesis of the cbr level
# ============================================================================

# Arguments: output folder, then the RTL sources in reading order
set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]

source build/platform/platform.tcl

set_thread_count 6

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# LVT comes first: it sets the units and is the main flavour
set lvt_libs   [lsearch -all -inline $platform_liberty_slow *_LVT_*]
set slvt_libs  [lsearch -all -inline $platform_liberty_slow *_SLVT_*]
set macro_libs [lsearch -all -inline -not -glob $platform_liberty_slow *asap7sc7p5t_*]

read_liberty {*}$lvt_libs
read_liberty {*}$slvt_libs
read_liberty {*}$macro_libs

read_lef -tech $platform_tech_lef
read_lef -library {*}$platform_cell_lefs {*}$platform_macro_lefs
flow_source $platform_layer_rc

# Plain flops map to DFFHQN, whose QN matches the QN-only scan flop SDFH.
# FAx1 is barred: ripple chains of it made the lane adders miss the clock.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFLQ*
  DFFASRHQN*
  SDF*
  DHL*
  DLL*
  FAx1_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# The price of leakage holds back SLVT, which may be at most 32% of the cells
set leak_price   0.12
set slvt_ceiling 0.32
if {[info exists ::env(SYNTH_LEAK_PRICE)]} {
  set leak_price $::env(SYNTH_LEAK_PRICE)
}
if {[info exists ::env(SYNTH_SLVT_CEILING)]} {
  set slvt_ceiling $::env(SYNTH_SLVT_CEILING)
}
set_layout_estimate -figures [list leak_price $leak_price]

# ---------------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------------

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

read_rtl -top cbr {*}$sources
link_design

# Instantiated clock gates stay, also those that are always open
set clock_gates [get_cells -hierarchical -filter "ref_name == ICGx2_ASAP7_75t_L"]
set_dont_touch $clock_gates

# The 1.45 GHz grade's functional constraints. The layout stages close the
# 1.6 GHz grade; a netlist synthesized at 625 ps was placed with the
# detector among the lanes and overflowed 6,100 tracks over the vertex
# queue (runs/speed_grade.rst, attempt A), so synthesis keeps 689.6 ps.
read_sdc -read_dir /opt/signoff constraints/cbr_func.sdc

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synthesize -stages $out_dir/synth_stages

# ---------------------------------------------------------------------------
# Counts and flavour share
# ---------------------------------------------------------------------------

set cell_count  [llength [get_cells *]]
set slvt_cells  [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"]
set flops       [get_cells -filter "ref_name =~ DFF*"]
set slvt_share  [expr {double([llength $slvt_cells]) / $cell_count}]

set summary [open $out_dir/reports/synth_summary.txt w]
puts $summary [format "instances    %d" $cell_count]
puts $summary [format "flops        %d" [llength $flops]]
puts $summary [format "clock_gates  %d of %d" [llength [get_cells -filter "ref_name =~ ICG*"]] [llength $clock_gates]]
puts $summary [format "slvt_cells   %d" [llength $slvt_cells]]
puts $summary [format "slvt_share   %.4f" $slvt_share]
puts $summary [format "leak_price   %s" $leak_price]
close $summary

report_results               > $out_dir/reports/synth_results.rpt
report_cell_usage -flat      > $out_dir/reports/synth_cells.rpt
report_checks -path_count 10 > $out_dir/reports/synth_paths.rpt

if {$slvt_share > $slvt_ceiling} {
  puts stderr [format "synthesis: SLVT share %.1f%% is over the %.0f%% ceiling" [expr {100 * $slvt_share}] [expr {100 * $slvt_ceiling}]]
  exit 1
}

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

write_netlist $out_dir/synth.v
write_register_record -flat $out_dir/synth_registers.tsv
