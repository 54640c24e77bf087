# ============================================================================
# routed_timing.tcl : timing of a routed stage on extracted wires, for the
# routed repair and the spares stage
# ============================================================================

# Extracts the block's wires into a SPEF and reads it at both corners
proc read_extraction {spef} {
  extract_parasitics -ext_model_file $::rc_rules {*}$::extract_args
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Sign-off timing of a routed stage: each grade's functional constraints in
# turn, each with a summary and path reports of its own (STAGE_summary.txt
# is the 1.45 GHz grade's, STAGE_1g6_summary.txt the 1.6 GHz grade's), then
# shift mode with the hold at the scan inputs
proc routed_timing {stage overflow drc_count} {
  set report_dir $::report_dir
  foreach {grade grade_sdc suffix} $::func_grades {
    read_sdc $grade_sdc
    set_propagated_clock [all_clocks]
    write_summary $stage$suffix func $overflow $drc_count
    report_checks -path_delay max -group_path_count $::path_count -format full_clock_expanded \
      -fields {slew cap fanout input_pins} -digits 1 > $report_dir/${stage}${suffix}_paths.rpt
    report_checks -path_delay min -group_path_count $::path_count -format full_clock_expanded \
      -fields {slew cap fanout input_pins} -digits 1 > $report_dir/${stage}${suffix}_hold_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}${suffix}_electrical.rpt
  }

  # The shift constraints set every value that the functional ones set, so
  # reading them over those gives shift mode
  read_sdc $::sdc_shift
  set_propagated_clock [all_clocks]
  write_summary ${stage}_shift shift $overflow $drc_count

  # Hold at the scan inputs alone, the paths that shifting adds
  set scan_flops  [get_cells -filter "ref_name =~ $::scan_flop_pattern"]
  set scan_inputs [get_pins -of_objects $scan_flops -filter "name == SI"]
  set shift_report [open $report_dir/${stage}_shift_summary.txt a]
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -path_delay min -to $scan_inputs -corner $corner -group_path_count 1] 0]
    puts $shift_report [format "%-22s %s" scan_in_hold_${corner}_ps [slack_text [sta::time_sta_ui [$path slack]]]]
  }
  close $shift_report
  report_checks -path_delay min -to $scan_inputs -group_path_count $::path_count -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 > $report_dir/${stage}_shift_hold_paths.rpt
}
