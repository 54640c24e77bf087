# ============================================================================
# abstract.tcl : LEF abstract, netlist and mode constraints for hand-off
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

foreach lib $liberty_slow {
  read_liberty $lib
}
read_db $build_dir/final.odb
source $platform_layer_rc

# ---------------------------------------------------------------------------
# Abstract and netlist
# ---------------------------------------------------------------------------

write_abstract_lef $view_dir/cbr.lef
write_verilog -remove_cells [concat $filler_cells [list $tap_cell]] $view_dir/cbr.v

# ---------------------------------------------------------------------------
# Constraints of each mode
# ---------------------------------------------------------------------------

# Reference pins of the port budgets follow the extracted clock tree
extract_parasitics -ext_model_file $rc_rules {*}$extract_args
write_spef $build_dir/abstract.spef
read_spef $build_dir/abstract.spef

# The functional constraints of each speed grade: cbr_func.sdc for
# 1.45 GHz, cbr_func_1g6.sdc for 1.6 GHz
set ::clock_tree_built 1
foreach {grade grade_sdc suffix} $func_grades {
  read_sdc $grade_sdc
  set_propagated_clock [all_clocks]
  write_sdc $view_dir/cbr_func$suffix.sdc
}

# The shift constraints set every value that the functional ones set
read_sdc $sdc_shift
set_propagated_clock [all_clocks]
write_sdc $view_dir/cbr_shift.sdc
