# ============================================================================
# ir_feed.tcl : static drop of the grid under several feed patterns
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

# Macros take run-time copies of their views, scaled to the stated power
set macro_libs [dict create]
foreach lib [glob $build_dir/ir_feed/*.lib] {
  dict set macro_libs [file tail $lib] $lib
}
foreach lib $platform_liberty_typical {
  if {[dict exists $macro_libs [file tail $lib]]} {
    set lib [dict get $macro_libs [file tail $lib]]
  }
  read_liberty $lib
}
if {[dict size $macro_libs] != [llength $platform_macro_lefs]} {
  error "expected [llength $platform_macro_lefs] scaled macro views in $build_dir/ir_feed"
}
read_db $build_dir/final.odb
source $platform_layer_rc
read_spef $build_dir/final.spef
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------

# One activity on every net, at which the cells draw about what they draw
# on the sign-off workload
set activity 0.15
if {[info exists ::env(IR_ACTIVITY)]} {
  set activity $::env(IR_ACTIVITY)
}
set_power_activity -global -activity $activity
set_power_activity -input_port clk -activity 2.0

report_power

# ---------------------------------------------------------------------------
# Feed patterns
# ---------------------------------------------------------------------------

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set supply  [dict create VDD 0.7 VSS 0.0]

# Feed points along each M7 pin strap, at the die edges and every pitch
proc feed_points {net pitch} {
  set points {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M7" || [$box getDY] < 10 * [$box getDX]} {
          continue
        }
        set x  [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        set y0 [expr {[$box yMin] / double($::dbu) + 0.3}]
        set y1 [expr {[$box yMax] / double($::dbu) - 0.3}]
        set count [expr {max(1, int(ceil(($y1 - $y0) / $pitch)))}]
        for {set i 0} {$i <= $count} {incr i} {
          lappend points [list $x [expr {$y0 + $i * ($y1 - $y0) / $count}]]
        }
      }
    }
  }
  return $points
}

set patterns {
  along   2.0
  third   30.0
  middle  45.0
  edges   1000.0
}

set summary [open $report_dir/ir_feed.txt w]
puts $summary [format "%-6s %-7s %9s %8s %10s" net pattern pitch_um points drop_pct]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach {pattern pitch} $patterns {
    set points [feed_points $net $pitch]
    if {![llength $points]} {
      error "no M7 pin straps found on $net_name"
    }
    set file $report_dir/ir_feed_${net_name}_$pattern.vsrc
    set handle [open $file w]
    foreach point $points {
      puts $handle [format "%.3f,%.3f,0.5,%.2f" {*}$point [dict get $supply $net_name]]
    }
    close $handle
    set voltages $report_dir/ir_feed_${net_name}_$pattern.csv
    analyze_power_grid -net $net_name -vsrc $file -voltage_file $voltages

    # Worst drop from the instance pin voltages
    set worst 0.0
    set handle [open $voltages]
    gets $handle
    while {[gets $handle line] >= 0} {
      set voltage [lindex [split $line ,] end]
      set drop [expr {abs($voltage - [dict get $supply $net_name])}]
      set worst [expr {max($worst, $drop)}]
    }
    close $handle
    puts $summary [format "%-6s %-7s %9.1f %8d %10.2f" $net_name $pattern $pitch [llength $points] [expr {100 * $worst / 0.7}]]
  }
}
close $summary
puts [exec cat $report_dir/ir_feed.txt]
