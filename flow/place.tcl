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
tool_settings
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

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp -- $scan_exclude [$inst getName]]} {
    error "[$inst getName] is a scan flop, but must stay out of the chains"
  }
  lappend flops [list $inst {*}[centre $inst]]
}

# Flops are cut into one band a chain by height. Each chain runs east along
# the lower half of its band and comes back west along the upper half, so
# that both its ports stand on the west edge.
set flop_count [llength $flops]
set flops      [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set base       [expr {$flop_count / $scan_chains}]
set extra      [expr {$flop_count % $scan_chains}]
set chains     {}
set first      0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set band   [lrange $flops $first [expr {$first + $length - 1}]]
  set half   [expr {($length + 1) / 2}]
  set east   [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set west   [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  lappend chains [concat $east $west]
  incr first $length
}

# Scan ports move beside the ends of their chains, onto free tracks of the
# west edge, clear of every pin already there
proc pin_box {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set taken {}
foreach bterm [$block getBTerms] {
  lassign [pin_box [$bterm getName]] x0 y0 x1 y1
  if {$x0 == 0} {
    lappend taken [expr {($y0 + $y1) / 2}]
  }
}

set pin_layer [[ord::get_db_tech] findLayer $pin_layer_h]
lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin track_count track_step
set core_box  [$block getCoreArea]
set clearance [expr {round($scan_pin_clearance * $dbu)}]

proc free_track {y} {
  global taken track_origin track_step clearance core_box
  set y [expr {$track_origin + round(double($y - $track_origin) / $track_step) * $track_step}]
  for {set step 0} {$step < 1000} {incr step} {
    set try [expr {$y + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * 2 * $track_step}]
    if {$try <= [$core_box yMin] || $try >= [$core_box yMax]} {
      continue
    }
    set clear 1
    foreach other $taken {
      if {abs($try - $other) < $clearance} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend taken $try
      return $try
    }
  }
  error "no free track on the west edge near [expr {double($y) / [[ord::get_db_block] getDbUnitsPerMicron]}] um"
}

proc move_pin {port y} {
  lassign [pin_box $port] x0 y0 x1 y1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width  [expr {double($x1 - $x0) / $dbu}]
  set height [expr {double($y1 - $y0) / $dbu}]
  place_pin -pin_name $port -layer $::pin_layer_h -location [list [expr {$width / 2}] [expr {double($y) / $dbu}]] \
    -pin_size [list $width $height]
}

# Stitching: port to SI, QN to the next SI, last QN to the port. The tie
# that held each scan output low goes, with its buffer. SDFH has only QN, so
# each flop inverts the shifted data; the report says which chains invert.
set chain_report [open $report_dir/scan_chains.txt w]
puts $chain_report [format "%-6s %6s %9s %9s %s" chain flops in_um out_um inverted]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set head    [lindex $members 0 0]
  set tail    [lindex $members end 0]
  set in_y    [free_track [lindex [centre $head] 1]]
  set out_y   [free_track [lindex [centre $tail] 1]]
  move_pin "${scan_in_port}\[$chain\]" $in_y
  move_pin "${scan_out_port}\[$chain\]" $out_y

  set in_term [$block findBTerm "${scan_in_port}\[$chain\]"]
  set in_net  [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "${scan_in_port}\[$chain\]"]
    $in_term connect $in_net
  }
  [$head findITerm SI] connect $in_net

  set previous $head
  foreach member [lrange $members 1 end] {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect [output_net $previous QN]
    set previous $inst
  }

  set out_term [$block findBTerm "${scan_out_port}\[$chain\]"]
  set old_net  [$out_term getNet]
  if {$old_net ne "NULL"} {
    $out_term disconnect
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        set tie_net [$input getNet]
        set kind [[$input getMTerm] getSigType]
        if {$tie_net ne "NULL" && ![$input isOutputSignal] && $kind ni {POWER GROUND}} {
          $input disconnect
          if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
          }
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old_net
  }
  $out_term connect [output_net $tail QN]

  puts $chain_report [format "%-6d %6d %9.3f %9.3f %s" $chain [llength $members] \
    [expr {double($in_y) / $dbu}] [expr {double($out_y) / $dbu}] [expr {[llength $members] % 2 ? "yes" : "no"}]]
}
close $chain_report

# ---------------------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------------------

# Case analysis holds scan_en, so buffering would leave its 16,000 loads on
# one net. It is lifted for the repair and set again with the constraints.
unset_case_analysis [get_ports $scan_enable_port]

estimate_parasitics -placement
buffer_ports
repair_design

read_sdc $sdc_func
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

source flow/summary.tcl
write_summary place func not_routed not_routed

report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $report_dir/place_paths.rpt
report_checks -path_delay max -group_path_count $path_count -format summary > $report_dir/place_summary.rpt

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------

write_db  $build_dir/place.odb
write_def $build_dir/place.def
