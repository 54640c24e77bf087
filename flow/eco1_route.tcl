# ============================================================================
# eco1_route.tcl : ECO 1 nets routed with every other wire held
# ============================================================================
#
# The router moves neighbouring wires, and the clock trunks, even where
# they are fixed. So this scratch session reads the patched layout from
# DEF, turns every routed net but the ECO's into special wiring of the same
# shapes, and routes the ECO's nets on the remade layers alone. Only their
# wiring is taken back into the layout (scripts/eco_def splice).

source flow/settings.tcl
set_thread_count $route_threads

set eco_dir    build/cbr_eco1
set eco_report $eco_dir/reports

# The remade masks: M1 to M4 and V1 to V3
set eco_layers M2-M4

foreach lef $lefs {
  read_lef $lef
}
read_def $eco_dir/patched.def

set block [ord::get_db_block]

set routed [dict create]
set nets_file [open $eco_dir/routed_nets.txt]
foreach name [split [string trim [read $nets_file]] \n] {
  dict set routed $name 1
}
close $nets_file

# ---------------------------------------------------------------------------
# Held wires as special wiring
# ---------------------------------------------------------------------------

set held 0
set held_shapes 0
set shapes [odb::new_dbWireShapeItr]
set shape  [odb::new_dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts [format "eco1_route: %d nets held, %d shapes" $held $held_shapes]

# ---------------------------------------------------------------------------
# Routing of the ECO's nets
# ---------------------------------------------------------------------------

set_routing_layers -signal $eco_layers
global_route -congestion_report_file $eco_report/eco1_congestion.rpt -verbose

detailed_route \
  -output_drc           $eco_report/eco1_drc.rpt \
  -bottom_routing_layer [lindex [split $eco_layers -] 0] \
  -top_routing_layer    [lindex [split $eco_layers -] 1] \
  -verbose 1
set violations [detailed_route_num_drvs]
puts [format "eco1_route: %d router violations" $violations]

set summary [open $eco_report/eco1_route.txt w]
puts $summary [format "%-22s %d" nets_held $held]
puts $summary [format "%-22s %d" shapes_held $held_shapes]
puts $summary [format "%-22s %d" nets_routed [dict size $routed]]
puts $summary [format "%-22s %d" router_violations $violations]
close $summary

write_def $eco_dir/routed_scratch.def
if {$violations} {
  error "eco1_route: $violations router violations"
}
