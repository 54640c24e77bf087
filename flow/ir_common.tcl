# ============================================================================
# ir_common.tcl : static drop of the grid in a case in common with sign-off
# ============================================================================
#
# Same layout, feed and power as a sign-off run: each instance takes the
# power of the run's per-instance table (IR_POWERS), each macro the
# specification's stated figure on top as sign-off adds it, the supplies
# are fed over squares of one strap width at the points of sign-off's feed
# file (IR_SOURCES), and the layers take the kit's resistances. No cell
# view is read, so the solver adds no power of its own. The summary
# (IR_SUMMARY) gives the worst drop of each rail. With IR_READ_DEF the
# layout is read from the DEF, for a solver that cannot read the database.

source flow/settings.tcl
set_thread_count $threads

foreach name {IR_POWERS IR_SOURCES IR_SUMMARY} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}

if {[info exists ::env(IR_READ_DEF)]} {
  foreach lef $lefs { read_lef $lef }
  read_def $build_dir/final.def
} else {
  read_db $build_dir/final.odb
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Resistances
# ---------------------------------------------------------------------------

# The kit's layer settings give kilohms a micron of a minimum-width wire and
# kilohms a cut; the solver takes ohms a square and ohms a cut
set handle [open $platform_layer_rc]
foreach line [split [read $handle] \n] {
  if {[regexp {^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {$value * 1000.0 * [$layer getWidth] / double($dbu)}]
  } elseif {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
    set layer [$tech findLayer $name]
    if {$layer ne "NULL"} {
      $layer setResistance [expr {$value * 1000.0}]
    }
  }
}
close $handle
set ohms {}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getResistance] > 0} {
    lappend ohms [format "%s %.3f" [$layer getName] [$layer getResistance]]
  }
}
puts "ir_common: resistances [join $ohms {, }]"

# ---------------------------------------------------------------------------
# Powers
# ---------------------------------------------------------------------------

set stated [dict create fakeregfile_128x64 1.5e-3 fakeram_256x128 3.0e-3 fakeram7_256x34 1.0e-3]
set watts [dict create]
set handle [open $::env(IR_POWERS)]
set header [split [gets $handle] \t]
if {[lindex $header 0] ne "instance" || [lindex $header end] ne "total_w"} {
  error "$::env(IR_POWERS) is not a per-instance power table"
}
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  set power [lindex $fields end]
  if {[dict exists $stated [lindex $fields 1]]} {
    set power [expr {$power + [dict get $stated [lindex $fields 1]]}]
  }
  dict set watts [lindex $fields 0] $power
}
close $handle

set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} {
    error "instance $name is not in $::env(IR_POWERS)"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
  set total [expr {$total + [dict get $watts $name]}]
}
if {[llength [$block getInsts]] != [dict size $watts]} {
  error "$::env(IR_POWERS) has [dict size $watts] instances, the layout [llength [$block getInsts]]"
}
puts [format "ir_common: %d instance powers, %.2f mW in all" [dict size $watts] [expr {1e3 * $total}]]

set supply [dict create VDD 0.7 VSS 0.0]
dict for {net_name volts} $supply {
  set_pdnsim_net_voltage -net $net_name -voltage $volts
}

# ---------------------------------------------------------------------------
# Feed
# ---------------------------------------------------------------------------

proc feed_points {file net_name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first "sources.$net_name = \[" $text]
  set end [string first "\n\]" $text $start]
  if {$start < 0 || $end < 0} {
    error "$file has no sources for $net_name"
  }
  set points {}
  foreach {- layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} \
                           [string range $text $start $end]] {
    lappend points [list $layer $x $y]
  }
  if {![llength $points]} {
    error "$file lists no point for $net_name"
  }
  return $points
}

# The net's pins along the straps give way to one pin of squares, a strap
# width wide, at the feed points: the solver feeds a net over its pins
proc feed_at {net points size} {
  set half [expr {round($size * $::dbu / 2.0)}]
  set bterms [$net getBTerms]
  if {![llength $bterms]} {
    error "[$net getName] has no pins"
  }
  foreach bterm $bterms {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  set bpin [odb::dbBPin_create [lindex $bterms 0]]
  foreach point $points {
    lassign $point layer x y
    set x [expr {round($x * $::dbu)}]
    set y [expr {round($y * $::dbu)}]
    odb::dbBox_create $bpin [$::tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}]
  }
  $bpin setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Solve
# ---------------------------------------------------------------------------

set summary [open $::env(IR_SUMMARY) w]
puts $summary [format "%-6s %8s %10s %10s" net points drop_mv drop_pct]
dict for {net_name volts} $supply {
  set net [$block findNet $net_name]
  set points [feed_points $::env(IR_SOURCES) $net_name]
  feed_at $net $points $m7_width
  set voltages [file rootname $::env(IR_SUMMARY)]_$net_name.csv
  analyze_power_grid -net $net_name -voltage_file $voltages

  # Worst drop over the instance pins
  set worst 0.0
  set handle [open $voltages]
  gets $handle
  while {[gets $handle line] >= 0} {
    set worst [expr {max($worst, abs([lindex [split $line ,] end] - $volts))}]
  }
  close $handle
  puts $summary [format "%-6s %8d %10.2f %10.2f" $net_name [llength $points] [expr {1e3 * $worst}] \
    [expr {100 * $worst / 0.7}]]
}
close $summary
puts [exec cat $::env(IR_SUMMARY)]
