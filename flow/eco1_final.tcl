# ============================================================================
# eco1_final.tcl : ECO 1 layout saved, extracted and timed
# ============================================================================

source flow/settings.tcl
source flow/summary.tcl
source flow/routed_timing.tcl
set_thread_count $route_threads

set eco_dir    build/cbr_eco1
set report_dir $eco_dir/reports

define_corners slow fast
foreach lib $liberty_slow {
  read_liberty -corner slow $lib
}
foreach lib $liberty_fast {
  read_liberty -corner fast $lib
}
foreach lef $lefs {
  read_lef $lef
}
read_def $eco_dir/final.def

set ::clock_tree_built 1
read_sdc $sdc_func
tool_settings
set_propagated_clock [all_clocks]
source $platform_layer_rc

write_db $eco_dir/final.odb

# ---------------------------------------------------------------------------
# Checks of the routed wires
# ---------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
check_antennas -report_file $report_dir/eco1_antennas.rpt
check_placement

# ---------------------------------------------------------------------------
# Sign-off timing of both grades and shift
# ---------------------------------------------------------------------------

read_extraction $eco_dir/final.spef
routed_timing eco1 0 0

# ---------------------------------------------------------------------------
# The change's own paths: into the rectified gates' registers and the spare
# flops that hold new registers, at each grade
# ---------------------------------------------------------------------------

set eco_ends {}
set edits [open $eco_dir/plan/edits.tsv]
while {[gets $edits line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line \t] action inst_name pin_name net_name
  if {$pin_name eq "D"} {
    lappend eco_ends [get_pins $inst_name/D]
  }
}
close $edits
# Registers that the rectified gates feed, as the plan's log names them
set plan_log [open $eco_dir/plan/plan.log]
while {[gets $plan_log line] >= 0} {
  if {[lindex $line 0] eq "rectify"} {
    foreach inst [[ord::get_db_block] getInsts] {
      # Names read from DEF keep the escapes of their brackets
      if {[string first "[lindex $line 1]\$" [string map {\\ {}} [$inst getName]]] == 0} {
        lappend eco_ends [get_pins [$inst getName]/D]
      }
    }
  }
}
close $plan_log
set eco_paths [open $report_dir/eco1_own_paths.txt w]
puts $eco_paths [format "%-6s %-5s %-5s %8s  %s (%d endpoints)" grade check corner slack_ps endpoint [llength $eco_ends]]
foreach {grade grade_sdc suffix} $func_grades {
  read_sdc $grade_sdc
  set_propagated_clock [all_clocks]
  foreach {kind corner} {max slow min fast} {
    set path [lindex [find_timing_paths -path_delay $kind -to $eco_ends -corner $corner -group_path_count 1] 0]
    puts $eco_paths [format "%-6s %-5s %-5s %8.1f  %s" $grade $kind $corner [sta::time_sta_ui [$path slack]] \
      [get_full_name [$path pin]]]
  }
}
close $eco_paths
