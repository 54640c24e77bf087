# ============================================================================
# summary.tcl : one-page stage summary of timing, routing and area
# ============================================================================

# Cell area and count leave out fill and taps. Macros count as instances,
# not as cell area.
proc cell_figures {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set area  0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr count
    if {![$master isBlock]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  list $area $count
}

proc slack_text {value} {
  if {abs($value) > 1e20} {
    return "unconstrained"
  }
  format "%.1f" $value
}

# Setup at the slow corner, hold at every corner loaded
proc write_summary {stage mode overflow drc} {
  lassign [cell_figures] area count
  set corners [lmap corner [sta::corners] {$corner name}]

  set summary [open $::report_dir/${stage}_summary.txt w]
  puts $summary [format "%-22s %s" stage $stage]
  puts $summary [format "%-22s %s" mode $mode]
  puts $summary [format "%-22s %s" setup_wns_ps [slack_text [sta::worst_slack -max]]]
  puts $summary [format "%-22s %s" setup_tns_ps [format "%.1f" [sta::total_negative_slack -max]]]
  puts $summary [format "%-22s %s" hold_wns_ps [slack_text [sta::worst_slack -min]]]
  puts $summary [format "%-22s %s" hold_tns_ps [format "%.1f" [sta::total_negative_slack -min]]]
  if {[llength $corners] > 1} {
    foreach corner $corners {
      puts $summary [format "%-22s %s" hold_wns_${corner}_ps [slack_text [sta::worst_slack -min -corner $corner]]]
    }
  }
  puts $summary [format "%-22s %s" overflow $overflow]
  puts $summary [format "%-22s %s" drc $drc]
  puts $summary [format "%-22s %.1f" cell_area_um2 $area]
  puts $summary [format "%-22s %d" instances $count]
  close $summary
}

# Overflow in tracks, summed over the congested edges of the router's report.
# The router writes that report only when some edge is over its capacity, so
# the caller deletes it before routing.
proc overflow_tracks {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set total 0
  foreach {match tracks} [regexp -all -inline {congestion:(\d+)} $text] {
    incr total $tracks
  }
  return $total
}

# Worst setup slack at register and macro inputs, leaving out the paths
# from port to port, whose budgets are the specification's
proc internal_setup_slack {} {
  set ends [all_registers -data_pins]
  foreach master $::platform_macros {
    foreach macro [get_cells -filter "ref_name == $master"] {
      lappend ends {*}[get_pins -of_objects $macro -filter "direction == input"]
    }
  }
  set path [lindex [find_timing_paths -path_delay max -to $ends -group_path_count 1] 0]
  if {$path eq ""} {
    error "no timed path ends at a register or macro"
  }
  sta::time_sta_ui [$path slack]
}
