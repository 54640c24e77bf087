# ============================================================================
# eco1_views.tcl : ECO 1 abstract, netlists and mode constraints
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

set eco_dir  build/cbr_eco1
set view_dir $eco_dir/views

foreach lib $liberty_slow {
  read_liberty $lib
}
read_db $eco_dir/final.odb
source $platform_layer_rc

# ---------------------------------------------------------------------------
# Abstract and netlists
# ---------------------------------------------------------------------------

write_abstract_lef $view_dir/cbr.lef
write_verilog -remove_cells [concat $filler_cells [list $tap_cell]] $view_dir/cbr.v
write_verilog -include_pwr_gnd $eco_dir/cbr_lvs.v

# ---------------------------------------------------------------------------
# Constraints of each mode
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $rc_rules {*}$extract_args
write_spef $eco_dir/abstract.spef
read_spef $eco_dir/abstract.spef

set ::clock_tree_built 1
foreach {grade grade_sdc suffix} $func_grades {
  read_sdc $grade_sdc
  set_propagated_clock [all_clocks]
  write_sdc $view_dir/cbr_func$suffix.sdc
}

read_sdc $sdc_shift
set_propagated_clock [all_clocks]
write_sdc $view_dir/cbr_shift.sdc
