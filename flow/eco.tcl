# ============================================================================
# eco.tcl : timing repair on the routed design
# ============================================================================

source flow/settings.tcl
source flow/summary.tcl
source flow/routed_timing.tcl
source flow/pin_columns.tcl
set_thread_count $route_threads

define_corners slow fast
foreach lib $liberty_slow {
  read_liberty -corner slow $lib
}
foreach lib $liberty_fast {
  read_liberty -corner fast $lib
}
read_db $build_dir/route.odb

set ::clock_tree_built 1
read_sdc $sdc_func
tool_settings
set_propagated_clock [all_clocks]
source $platform_layer_rc

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------

read_extraction $build_dir/eco_before.spef
write_summary eco_before func routed not_checked

# ---------------------------------------------------------------------------
# Netlist and places before the repair
# ---------------------------------------------------------------------------

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

proc signal_nets {} {
  lmap net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set net
  }
}

set nets_before {}
foreach net [signal_nets] {
  dict set nets_before [$net getName] [net_signature $net]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set instances_before [lindex [cell_figures] 1]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

set congestion_report $report_dir/eco_congestion.rpt
file delete -force $congestion_report

remove_fillers
global_route -allow_congestion
global_route -start_incremental
if {$routed_slew_margin ne ""} {
  # The functional constraints hold the scan enable at 0, and the timer
  # repairs no slew on a constant net; sign-off judges those slews too
  unset_case_analysis [get_ports $scan_enable_port]
  repair_design -slew_margin $routed_slew_margin
  set_case_analysis 0 [get_ports $scan_enable_port]
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
set overflow [overflow_tracks $congestion_report]
check_placement

# ---------------------------------------------------------------------------
# Wires of the nets that the repair touched
# ---------------------------------------------------------------------------

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [signal_nets] {
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]} {
    dict set touched $name $net
  }
}

set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}

# The repair itself takes the wires off most nets that it changes. The
# wires left on touched nets go here, so that the router wires them anew.
set eco_report [open $report_dir/eco_changes.txt w]
puts $eco_report [format "%-22s %d" instances_before $instances_before]
puts $eco_report [format "%-22s %d" instances_after [lindex [cell_figures] 1]]
puts $eco_report [format "%-22s %d" nets_touched [dict size $touched]]
puts $eco_report [format "%-22s %d" wires_destroyed $destroyed]
close $eco_report

# ---------------------------------------------------------------------------
# Detailed route of the touched nets, and fill
# ---------------------------------------------------------------------------

detailed_route \
  -output_drc           $report_dir/eco_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -verbose 1
set drc_count [detailed_route_num_drvs]

filler_placement $filler_cells
global_connect
check_placement

# ---------------------------------------------------------------------------
# Pin column obstructions
# ---------------------------------------------------------------------------

# The register files' pin column obstructions leave the saved layout
# (flow/pin_columns.tcl)
remove_pin_columns

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------

# Extraction drops the router's patches, so the database goes out first.
# This is the routed, repaired layout before spare cells (route-10); the
# spares stage reads it and writes the final layout.
write_db  $build_dir/eco.odb
write_def $build_dir/eco.def

# ---------------------------------------------------------------------------
# Sign-off timing: functional mode, then shift mode
# ---------------------------------------------------------------------------

read_extraction $build_dir/eco.spef
check_antennas -report_file $report_dir/eco_antennas.rpt
routed_timing eco $overflow $drc_count
