# ============================================================================
# cts.tcl : clock tree, timing repair at both corners
# ============================================================================

source flow/settings.tcl
source flow/summary.tcl
set_thread_count $threads

define_corners slow fast
foreach lib $liberty_slow {
  read_liberty -corner slow $lib
}
foreach lib $liberty_fast {
  read_liberty -corner fast $lib
}
read_db $build_dir/place.odb
read_sdc $sdc_func
tool_settings
source $platform_layer_rc

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Macro clock pins
# ---------------------------------------------------------------------------

# The tree builder would put the 22 SRAMs on a tree of their own, clocked
# well apart from the registers. Their clock pins leave the clock net now
# and join the register tree once it is built.
set clock_net [[$block findBTerm $clock_port] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

clock_tree_synthesis \
  -root_buf  $clock_root_buffer \
  -buf_list  $clock_buffers \
  -max_skew  $clock_max_skew \
  -max_slew  $clock_max_slew

# ---------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ---------------------------------------------------------------------------

# Leaf nets are those reached from the clock port through tree buffers
# alone, so that no macro lands behind a clock gate.
proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

set leaf_sinks {}
set nets [list $clock_net]
while {[llength $nets]} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } elseif {[string match $scan_flop_pattern [[$inst getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend leaf_sinks [list $net $x $y]
    }
  }
}
if {![llength $leaf_sinks]} {
  error "no register clock pin is reached from $clock_port through tree buffers"
}

# Some macros stand 100 um from the nearest register. Each macro therefore
# gets a leaf buffer of its own beside its clock pins, a twin of the leaf
# buffer nearest to it and fed from the same net, so that its clock arrives
# with the registers' and not a long wire later.
set macro_pins {}
foreach iterm $macro_clock_pins {
  dict lappend macro_pins [[$iterm getInst] getName] $iterm
}

set macro_report [open $report_dir/cts_macro_clocks.txt w]
puts $macro_report [format "%-60s %-28s %-24s %9s" macro buffer fed_from nearest_um]
set index 0
dict for {macro pins} $macro_pins {
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]

  set leaf     ""
  set distance 0
  foreach sink $leaf_sinks {
    lassign $sink net sink_x sink_y
    set d [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$leaf eq "" || $d < $distance} {
      set leaf     $net
      set distance $d
    }
  }
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set feed        [[$leaf_buffer findITerm A] getNet]

  set name   clkmacro_$index
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set macro_net [odb::dbNet_create $block ${name}_clock]
  [$buffer findITerm Y] connect $macro_net
  foreach iterm $pins {
    $iterm connect $macro_net
  }
  incr index
  puts $macro_report [format "%-60s %-28s %-24s %9.2f" $macro "$name [[$leaf_buffer getMaster] getName]" \
    [$feed getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
}
close $macro_report
global_connect
detailed_placement

# ---------------------------------------------------------------------------
# Constraints behind the tree
# ---------------------------------------------------------------------------

# Port budgets count from the mean clock arrival once the tree stands
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.rpt

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement

report_cts -out_file $report_dir/cts_tree.rpt
report_clock_skew >> $report_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $report_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count $path_count -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $report_dir/cts_hold_paths.rpt
write_summary cts func not_routed not_routed

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------

write_db  $build_dir/cts.odb
write_def $build_dir/cts.def
