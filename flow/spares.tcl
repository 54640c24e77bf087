# ============================================================================
# spares.tcl : spare cell groups added to the routed, repaired layout
# ============================================================================
#
# Reads the repaired layout (eco.odb), locks every instance in it, plans
# the spare groups of flow/spare_settings.tcl on a grid and where the
# capacity rule falls short, places them into free row space, ties their
# inputs low, hangs each spare flop on the nearest register leaf net within
# the clock reach (ungated first) and stitches it into a chain link on that
# leaf net, gathers the spare flops behind clock gates into runs that end
# on the ungated branch, with delay cells for hold, routes the new and
# changed nets, and writes the final layout with both grades timed.
# spares.txt records the figures of each step.

source flow/settings.tcl
source flow/spare_settings.tcl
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
read_db $build_dir/eco.odb

set ::clock_tree_built 1
read_sdc $sdc_func
tool_settings
set_propagated_clock [all_clocks]
source $platform_layer_rc

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# The repaired layout's extraction gives the clock arrivals by which a spare
# flop's chain link is chosen where no link shares its leaf net
read_spef -corner slow $build_dir/eco.spef
read_spef -corner fast $build_dir/eco.spef

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc dbu {value} {
  expr {round($value * $::dbu)}
}

# A name as a timing query pattern that matches it alone: instance names
# hold brackets, which a pattern reads as a set of characters
proc exact {name} {
  string map {[ \\[ ] \\] * \\* ? \\?} $name
}

proc manhattan {x0 y0 x1 y1} {
  expr {abs($x0 - $x1) + abs($y0 - $y1)}
}

# Centre of an instance in um
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

set spare_report [open $report_dir/spares.txt w]
proc record {key value} {
  puts $::spare_report [format "%-28s %s" $key $value]
  puts [format "spares: %-28s %s" $key $value]
}

# ---------------------------------------------------------------------------
# Standard-cell area: the rows, less the macros and their keep-outs
# ---------------------------------------------------------------------------

set core [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]

set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
                            [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
  }
}

proc in_keep_out {x y} {
  foreach box $::keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Sample points at the centres of squares of spare_sample on the rows,
# outside every keep-out; the row area counted the same way
set samples {}
set columns [expr {int(floor(($core_urx - $core_llx) / $spare_sample))}]
set rows    [expr {int(floor(($core_ury - $core_lly) / $spare_sample))}]
for {set i 0} {$i < $columns} {incr i} {
  set x [expr {$core_llx + ($i + 0.5) * $spare_sample}]
  for {set j 0} {$j < $rows} {incr j} {
    set y [expr {$core_lly + ($j + 0.5) * $spare_sample}]
    if {[in_keep_out $x $y]} continue
    foreach box $row_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend samples [list $x $y $i $j]
        break
      }
    }
  }
}
set cell_area [expr {[llength $samples] * $spare_sample * $spare_sample}]
record standard_cell_area_um2 [format "%.0f" $cell_area]
record groups_at_400_um2 [format "%.1f" [expr {$cell_area / 400.0}]]

remove_fillers

# Free sites of each row: the rows less every instance and every keep-out
set site_dbu [dbu $site_width]
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set row_list [lsort -integer -index 0 [lsort -integer -index 1 $row_list]]
set occupied [dict create]
set row_base [$core yMin]
set row_step [dbu $row_height]
# Occupies the interval x0 to x1 on every row that y0 to y1 overlaps
proc occupy {y0 y1 x0 x1} {
  set first [expr {max(0, ($y0 - $::row_base) / $::row_step)}]
  set last  [expr {($y1 - 1 - $::row_base) / $::row_step}]
  for {set i $first} {$i <= $last} {incr i} {
    dict lappend ::occupied [expr {$::row_base + $i * $::row_step}] [list $x0 $x1]
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  occupy [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}
foreach box $keep_outs {
  lassign $box x0 y0 x1 y1
  occupy [dbu $y0] [dbu $y1] [dbu $x0] [dbu $x1]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  occupy [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}

# Free gaps of each row as {x0 x1 orient}, on the site grid, by row y
set gaps [dict create]
foreach row $row_list {
  lassign $row ry rx0 rx1 orient
  set taken [lsort -integer -index 0 [expr {[dict exists $occupied $ry] ? [dict get $occupied $ry] : {}}]]
  set cursor $rx0
  foreach interval [concat $taken [list [list $rx1 $rx1]]] {
    lassign $interval x0 x1
    set x0 [expr {min($x0, $rx1)}]
    set start [expr {$rx0 + (($cursor - $rx0 + $site_dbu - 1) / $site_dbu) * $site_dbu}]
    set end   [expr {$rx0 + (($x0 - $rx0) / $site_dbu) * $site_dbu}]
    if {$end > $start} {
      dict lappend gaps $ry [list $start $end $orient]
    }
    set cursor [expr {max($cursor, $x1)}]
  }
}
set free 0
dict for {ry row_gaps} $gaps {
  foreach gap $row_gaps {
    incr free [expr {[lindex $gap 1] - [lindex $gap 0]}]
  }
}
record free_row_area_um2 [format "%.0f" [expr {$free * double($row_step) / $dbu / $dbu}]]
set gap_rows [lsort -integer [dict keys $gaps]]

# Free row width near each sample point, within half the box below on each
# side: a group added for capacity goes only where its cells fit close by
set free_bins [dict create]
dict for {ry row_gaps} $gaps {
  set row_index [expr {int(floor(([um $ry] - $core_lly) / $spare_sample))}]
  foreach gap $row_gaps {
    lassign $gap x0 x1
    set x0 [um $x0]
    set x1 [um $x1]
    for {set i [expr {int(floor(($x0 - $core_llx) / $spare_sample))}]} {$core_llx + $i * $spare_sample < $x1} {incr i} {
      set left  [expr {max($x0, $core_llx + $i * $spare_sample)}]
      set right [expr {min($x1, $core_llx + ($i + 1) * $spare_sample)}]
      if {$right > $left} {
        set key [list $i $row_index]
        set before [expr {[dict exists $free_bins $key] ? [dict get $free_bins $key] : 0.0}]
        dict set free_bins $key [expr {$before + $right - $left}]
      }
    }
  }
}
proc free_near {x y} {
  set span [expr {int(round($::spare_free_box / 2.0 / $::spare_sample))}]
  set bx [expr {int(floor(($x - $::core_llx) / $::spare_sample))}]
  set by [expr {int(floor(($y - $::core_lly) / $::spare_sample))}]
  set total 0.0
  for {set i [expr {$bx - $span}]} {$i <= $bx + $span} {incr i} {
    for {set j [expr {$by - $span}]} {$j <= $by + $span} {incr j} {
      if {[dict exists $::free_bins [list $i $j]]} {
        set total [expr {$total + [dict get $::free_bins [list $i $j]]}]
      }
    }
  }
  return $total
}
set group_width 0.0
foreach {tag master_name n} $spare_group {
  set group_width [expr {$group_width + $n * [um [[$db findMaster $master_name] getWidth]]}]
}
record group_row_length_um [format "%.3f" $group_width]

# ---------------------------------------------------------------------------
# Plan: grid points, then groups added where capacity falls short
# ---------------------------------------------------------------------------

set width  [expr {$core_urx - $core_llx}]
set height [expr {$core_ury - $core_lly}]
set grid_columns [expr {max(1, round($width / $spare_pitch))}]
set grid_rows    [expr {max(1, round($height / $spare_pitch))}]
set pitch_x [expr {$width / $grid_columns}]
set pitch_y [expr {$height / $grid_rows}]
record grid [format "%d x %d points at %.3f x %.3f um" $grid_columns $grid_rows $pitch_x $pitch_y]

# Lattice node nearest to a point, at the grid's pitch over an even number
# of divisions (two: half the pitch); the grid's points are the nodes in the
# middle of each cell of the grid
set node_divisions [expr {int($spare_node_divisions)}]
if {$node_divisions < 2 || $node_divisions % 2} {
  error "spares: spare_node_divisions must be even and at least 2, not $spare_node_divisions"
}
proc node_of {x y} {
  list [expr {int(round(($x - $::core_llx) / ($::pitch_x / $::node_divisions)))}] \
    [expr {int(round(($y - $::core_lly) / ($::pitch_y / $::node_divisions)))}]
}

# Groups as {column row x y}
set groups {}
set used_nodes [dict create]
set skipped 0
for {set i 0} {$i < $grid_columns} {incr i} {
  for {set j 0} {$j < $grid_rows} {incr j} {
    set x [expr {$core_llx + ($i + 0.5) * $pitch_x}]
    set y [expr {$core_lly + ($j + 0.5) * $pitch_y}]
    if {[in_keep_out $x $y]} {
      incr skipped
      continue
    }
    set column [expr {$node_divisions * $i + $node_divisions / 2}]
    set row    [expr {$node_divisions * $j + $node_divisions / 2}]
    lappend groups [list $column $row $x $y]
    dict set used_nodes [list $column $row] 1
  }
}
record grid_groups [llength $groups]
record grid_points_in_keep_outs $skipped

# Groups that each sample point needs within reach: the most that any kind
# of the capacity rule asks for
set per_group [dict create]
foreach {tag master_name n} $spare_group {
  dict set per_group $tag $n
}
set need 0
foreach {tag count} $spare_capacity {
  set need [expr {max($need, int(ceil(double($count) / [dict get $per_group $tag])))}]
}
record groups_needed_in_reach $need

# The design's registers, by place. A group whose lattice node lies beyond
# the clock reach of every register holds no flops: no leaf net comes near
# enough to clock one without a long wire into the tree. The flops' part of
# the capacity rule holds where a register lies within that clock reach.
set registers {}
foreach inst [$block getInsts] {
  if {[string match *DFF* [[$inst getMaster] getName]] || [string match $scan_flop_pattern [[$inst getMaster] getName]]} {
    lappend registers [inst_centre $inst]
  }
}
# Registers by bins of 10 um, so that a query reads the bins in reach only
set register_bins [dict create]
foreach place $registers {
  lassign $place x y
  dict lappend register_bins [list [expr {int(floor($x / 10.0))}] [expr {int(floor($y / 10.0))}]] $place
}
proc register_within {x y reach} {
  set span [expr {int(ceil($reach / 10.0))}]
  set bx [expr {int(floor($x / 10.0))}]
  set by [expr {int(floor($y / 10.0))}]
  for {set i [expr {$bx - $span}]} {$i <= $bx + $span} {incr i} {
    for {set j [expr {$by - $span}]} {$j <= $by + $span} {incr j} {
      if {![dict exists $::register_bins [list $i $j]]} continue
      foreach place [dict get $::register_bins [list $i $j]] {
        if {[manhattan $x $y {*}$place] <= $reach} {
          return 1
        }
      }
    }
  }
  return 0
}
proc node_has_flops {column row} {
  register_within [expr {$::core_llx + $column * $::pitch_x / $::node_divisions}] \
    [expr {$::core_lly + $row * $::pitch_y / $::node_divisions}] $::spare_clock_reach
}
set flop_need [expr {int(ceil(double([dict get $spare_capacity $spare_flop_tag]) / [dict get $per_group $spare_flop_tag]))}]

# Groups within reach of each sample point, all and those with flops; and
# what each point still lacks of both
set reach $spare_plan_reach
set count {}
set flop_count {}
set flop_wanted {}
foreach sample $samples {
  lassign $sample x y
  set n 0
  set f 0
  foreach group $groups {
    lassign $group column row gx gy
    if {[manhattan $x $y $gx $gy] <= $reach} {
      incr n
      incr f [node_has_flops $column $row]
    }
  }
  lappend count $n
  lappend flop_count $f
  lappend flop_wanted [register_within $x $y $spare_clock_reach]
}
proc shortfall {k} {
  set short [expr {max(0, $::need - [lindex $::count $k])}]
  if {[lindex $::flop_wanted $k]} {
    incr short [expr {max(0, $::flop_need - [lindex $::flop_count $k])}]
  }
  return $short
}

# While some sample point is short, add a group at the free sample point
# within reach of the first shortest point that lifts the most shortfall
set added 0
while 1 {
  set worst 0
  set seed -1
  for {set k 0} {$k < [llength $samples]} {incr k} {
    set short [shortfall $k]
    if {$short > $worst} {
      set worst $short
      set seed $k
    }
  }
  if {$worst <= 0} break
  lassign [lindex $samples $seed] sx sy
  # short points near the seed: only these can gain from one group
  set near {}
  for {set k 0} {$k < [llength $samples]} {incr k} {
    lassign [lindex $samples $k] x y
    if {[manhattan $x $y $sx $sy] > 2 * $reach} continue
    set all_short [expr {max(0, $need - [lindex $count $k])}]
    set flop_short [expr {[lindex $flop_wanted $k] ? max(0, $flop_need - [lindex $flop_count $k]) : 0}]
    if {$all_short || $flop_short} {
      lappend near [list $x $y [expr {$all_short > 0}] [expr {$flop_short > 0}]]
    }
  }
  set best ""
  set best_score 0
  foreach candidate $samples {
    lassign $candidate cx cy ci cj
    if {$ci % $spare_candidate_step || $cj % $spare_candidate_step} continue
    if {[manhattan $cx $cy $sx $sy] > $reach} continue
    set node [node_of $cx $cy]
    if {[dict exists $used_nodes $node]} continue
    if {[free_near $cx $cy] < $spare_free_groups * $group_width} continue
    set flops [node_has_flops {*}$node]
    set score 0
    foreach point $near {
      lassign $point x y all_short flop_short
      if {[manhattan $x $y $cx $cy] <= $reach} {
        incr score [expr {$all_short + ($flops && $flop_short)}]
      }
    }
    if {$score > $best_score} {
      set best_score $score
      set best $candidate
    }
  }
  if {$best eq ""} {
    error "spares: no free lattice node within $reach um of ($sx, $sy) lifts its shortfall"
  }
  lassign $best cx cy
  lassign [node_of $cx $cy] column row
  lappend groups [list $column $row $cx $cy]
  dict set used_nodes [list $column $row] 1
  incr added
  set flops [node_has_flops $column $row]
  for {set k 0} {$k < [llength $samples]} {incr k} {
    lassign [lindex $samples $k] x y
    if {[manhattan $x $y $cx $cy] <= $reach} {
      lset count $k [expr {[lindex $count $k] + 1}]
      lset flop_count $k [expr {[lindex $flop_count $k] + $flops}]
    }
  }
}
record groups_added_for_capacity $added
record groups [llength $groups]

# ---------------------------------------------------------------------------
# Capacity of placed groups, at the rule's reach
# ---------------------------------------------------------------------------

# Places of each kind, by bins of 10 um
proc spare_kinds {} {
  set kinds [dict create]
  foreach spare $::spares {
    lassign $spare column row tag inst
    if {[dict exists $::spare_capacity $tag]} {
      lassign [inst_centre $inst] x y
      dict lappend kinds [list $tag [expr {int(floor($x / 10.0))}] [expr {int(floor($y / 10.0))}]] [list $x $y]
    }
  }
  return $kinds
}
proc count_within {kinds tag x y reach} {
  set span [expr {int(ceil($reach / 10.0))}]
  set bx [expr {int(floor($x / 10.0))}]
  set by [expr {int(floor($y / 10.0))}]
  set n 0
  for {set i [expr {$bx - $span}]} {$i <= $bx + $span} {incr i} {
    for {set j [expr {$by - $span}]} {$j <= $by + $span} {incr j} {
      if {![dict exists $kinds [list $tag $i $j]]} continue
      foreach place [dict get $kinds [list $tag $i $j]] {
        if {[manhattan $x $y {*}$place] <= $reach} {
          incr n
        }
      }
    }
  }
  return $n
}

# The sample points short of the rule, as {x y}; the least count of each
# kind and the points near registers go to ::least and ::flop_points
proc capacity_short {} {
  set kinds [spare_kinds]
  set ::least [dict create]
  foreach {tag wanted} $::spare_capacity {
    dict set ::least $tag 1000000
  }
  set ::flop_points 0
  set short_list {}
  foreach sample $::samples {
    lassign $sample x y
    set short 0
    set near_register [register_within $x $y $::spare_clock_reach]
    incr ::flop_points $near_register
    foreach {tag wanted} $::spare_capacity {
      if {$tag eq $::spare_flop_tag && !$near_register} continue
      set n [count_within $kinds $tag $x $y $::spare_reach]
      dict set ::least $tag [expr {min([dict get $::least $tag], $n)}]
      if {$n < $wanted} {
        set short 1
      }
    }
    if {$short} {
      lappend short_list [list $x $y]
    }
  }
  return $short_list
}

# Free row length (um) in the box around a point, as the cells placed so
# far leave it
proc free_now {x y} {
  set half [dbu [expr {$::spare_free_box / 2.0}]]
  set px [dbu $x]
  set py [dbu $y]
  set total 0
  foreach ry $::gap_rows {
    if {$ry + $::row_step < $py - $half || $ry > $py + $half} continue
    foreach gap [dict get $::gaps $ry] {
      lassign $gap x0 x1
      set left [expr {max($x0, $px - $half)}]
      set right [expr {min($x1, $px + $half)}]
      if {$right > $left} {
        incr total [expr {$right - $left}]
      }
    }
  }
  um $total
}

# ---------------------------------------------------------------------------
# Placement into free row space, every existing instance locked
# ---------------------------------------------------------------------------

global_route -allow_congestion
global_route -start_incremental

set statuses {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
set instances_before [lindex [cell_figures] 1]

# Places a cell of the given width in the free gap nearest to a point, by
# the Manhattan distance from the cell's centre, and takes its sites
proc take_site {width px py} {
  set best_row ""
  set best_cost 1e18
  set best_x 0
  set half_row [expr {$::row_step / 2}]
  # rows in order of distance from the point, until none can do better
  set rows [lsort -integer -index 0 [lmap ry $::gap_rows {list [expr {abs($ry + $half_row - $py)}] $ry}]]
  foreach entry $rows {
    lassign $entry dy ry
    if {$dy >= $best_cost} break
    set index 0
    foreach gap [dict get $::gaps $ry] {
      lassign $gap x0 x1
      if {$x1 - $x0 >= $width} {
        set x [expr {$px - $width / 2}]
        set x [expr {$x0 + (($x - $x0) / $::site_dbu) * $::site_dbu}]
        set x [expr {max($x0, min($x, $x1 - $width))}]
        set cost [expr {$dy + abs($x + $width / 2 - $px)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best_row $ry
          set best_index $index
          set best_x $x
        }
      }
      incr index
    }
  }
  if {$best_row eq ""} {
    error "spares: no free sites for a cell of width $width"
  }
  set row_gaps [dict get $::gaps $best_row]
  lassign [lindex $row_gaps $best_index] x0 x1 orient
  set pieces {}
  if {$best_x > $x0} {
    lappend pieces [list $x0 $best_x $orient]
  }
  if {$best_x + $width < $x1} {
    lappend pieces [list [expr {$best_x + $width}] $x1 $orient]
  }
  dict set ::gaps $best_row [lreplace $row_gaps $best_index $best_index {*}$pieces]
  list $best_x $best_row $orient
}

# Each group's cells, widest first, each in the free sites nearest to the
# group's point
proc place_group {column row x y} {
  set with_flops [node_has_flops $column $row]
  if {!$with_flops} {
    lappend ::flopless "${column}_$row"
  }
  set cells {}
  foreach {tag master_name n} $::spare_group {
    if {$tag eq $::spare_flop_tag && !$with_flops} continue
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set k 0} {$k < $n} {incr k} {
      lappend cells [list $tag $k $master [$master getWidth]]
    }
  }
  foreach cell [lsort -integer -decreasing -index 3 $cells] {
    lassign $cell tag k master width
    set name [format "%s_%d_%d_%s%d" $::spare_prefix $column $row $tag $k]
    set inst [odb::dbInst_create $::block $master $name]
    lassign [take_site $width [dbu $x] [dbu $y]] cx cy orient
    $inst setOrient $orient
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    lappend ::spares [list $column $row $tag $inst]
  }
}

set spares {}
set flopless {}
foreach group $groups {
  lassign $group column row x y
  place_group $column $row $x $y
}
detailed_placement
check_placement

# Displacement of the spare cells from where they started
set max_move 0.0
foreach group $groups {
  lassign $group column row x y
  foreach spare $spares {
    lassign $spare c r tag inst
    if {$c != $column || $r != $row} continue
    lassign [inst_centre $inst] cx cy
    set move [manhattan $cx $cy $x $y]
    if {$move > 10.0} {
      puts [format "spares: %s moved %.2f um from (%.2f, %.2f)" [$inst getName] $move $x $y]
    }
    set max_move [expr {max($max_move, $move)}]
  }
}
# Where a full row pushed a group's cells away and left a point short of
# the rule, a group is added at the free node within the plan's reach that
# covers most of the short points near it, in up to four rounds
set groups_after_placement 0
for {set round 0} {$round < 4} {incr round} {
  set short_list [capacity_short]
  if {![llength $short_list]} break
  while {[llength $short_list]} {
    lassign [lindex $short_list 0] sx sy
    set best ""
    set best_score 0
    foreach candidate $samples {
      lassign $candidate cx cy ci cj
      if {$ci % $spare_candidate_step || $cj % $spare_candidate_step} continue
      if {[manhattan $cx $cy $sx $sy] > $spare_plan_reach} continue
      set node [node_of $cx $cy]
      if {[dict exists $used_nodes $node]} continue
      if {[free_now $cx $cy] < $spare_free_groups * $group_width} continue
      set score 0
      foreach point $short_list {
        if {[manhattan {*}$point $cx $cy] <= $spare_plan_reach} {
          incr score
        }
      }
      if {$score > $best_score} {
        set best_score $score
        set best $candidate
      }
    }
    if {$best eq ""} {
      puts [format "spares: no free node within %.1f um of the short point (%.1f, %.1f)" $spare_plan_reach $sx $sy]
      set short_list [lrange $short_list 1 end]
      continue
    }
    lassign $best cx cy
    lassign [node_of $cx $cy] column row
    lappend groups [list $column $row $cx $cy]
    dict set used_nodes [list $column $row] 1
    place_group $column $row $cx $cy
    incr groups_after_placement
    set remaining {}
    foreach point $short_list {
      if {[manhattan {*}$point $cx $cy] > $spare_plan_reach} {
        lappend remaining $point
      }
    }
    set short_list $remaining
  }
  detailed_placement
  check_placement
}
record groups_added_after_placement $groups_after_placement

record spare_cells [llength $spares]
record groups_without_flops "[llength $flopless]: [join $flopless { }]"
record farthest_cell_from_point_um [format "%.2f" $max_move]

# ---------------------------------------------------------------------------
# Clock: register leaf nets, ungated and gated
# ---------------------------------------------------------------------------

# The ungated branch is what the clock port reaches through buffers and
# inverters alone; past a clock gate the branch is gated. A leaf net drives
# register or macro clock pins. Each leaf is kept with its sinks' places.
proc is_flop {master} {
  expr {[string match *DFF* [$master getName]] || [string match $::scan_flop_pattern [$master getName]]}
}
proc is_scan_flop {master} {
  string match $::scan_flop_pattern [$master getName]
}
proc is_repeater {master} {
  regexp {^(BUF|INV|CKINV|CLKBUF)} [$master getName]
}
proc is_clock_gate {master} {
  string match ICG* [$master getName]
}

set clock_net [[$block findBTerm $clock_port] getNet]
set todo [list [list $clock_net 0]]
set leaf_nets {}
set gate_leaf_nets {}
set visited [dict create]
while {[llength $todo]} {
  lassign [lindex $todo 0] net gated
  set todo [lrange $todo 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  set sinks {}
  set gate_sinks {}
  set repeaters 0
  set macro 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_clock_gate $master] && !$gated && [[$iterm getMTerm] getName] eq "CLK"} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {!$found} {
        lassign [inst_centre $inst] pin_x pin_y
        set pin_x [dbu $pin_x]
        set pin_y [dbu $pin_y]
      }
      lappend gate_sinks [list "[$inst getName]/CLK" [um $pin_x] [um $pin_y]]
    }
    incr repeaters [is_repeater $master]
    if {[is_repeater $master] || [is_clock_gate $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend todo [list [$out getNet] [expr {$gated || [is_clock_gate $master]}]]
        }
      }
    } elseif {([is_flop $master] && [[$iterm getMTerm] getName] eq "CLK") || [$master isBlock]} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {!$found} {
        lassign [inst_centre $inst] pin_x pin_y
        set pin_x [dbu $pin_x]
        set pin_y [dbu $pin_y]
      }
      lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" [um $pin_x] [um $pin_y]]
      set macro [expr {$macro || [$master isBlock]}]
    }
  }
  if {[llength $sinks]} {
    lappend leaf_nets [list $net $gated $sinks $macro $repeaters]
  }
  # A leaf net that feeds clock gates and no tree buffer: a net that also
  # drives buffers carries the slew of the branches below it, and a spare
  # flop on it missed sign-off's clock slew limit
  if {[llength $gate_sinks] && !$repeaters} {
    lappend gate_leaf_nets [list $net 0 $gate_sinks 0 0]
  }
}
set ungated 0
set macro_leaves 0
foreach leaf $leaf_nets {
  if {[lindex $leaf 3]} {
    incr macro_leaves
  } elseif {![lindex $leaf 1]} {
    incr ungated
  }
}
if {!$ungated} {
  error "spares: no register leaf net on the ungated clock branch"
}
record register_leaf_nets_ungated $ungated
record register_leaf_nets_gated [expr {[llength $leaf_nets] - $ungated - $macro_leaves}]
record clock_gate_leaf_nets [llength $gate_leaf_nets]

# Distance from a point to a leaf net's nearest sink, and that sink's pin
proc leaf_nearest {leaf x y} {
  set best 1e9
  set nearest ""
  foreach sink [lindex $leaf 2] {
    lassign $sink inst sx sy
    set distance [manhattan $x $y $sx $sy]
    if {$distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  list $best $nearest
}

# The leaf net for a spare flop at (x, y), with room for it: the nearest
# ungated register leaf within reach, else the nearest gated register leaf
# within reach, else the nearest register leaf (a flop that legalization
# took away from its group's node); with the distance to its nearest sink
# and that sink's pin
proc spare_clock {x y} {
  foreach want_gated {0 1 2} {
    set best ""
    set best_distance 1e9
    foreach leaf $::leaf_nets {
      lassign $leaf net gated sinks macro
      if {($want_gated < 2 && $gated != $want_gated) || $macro} continue
      if {[dict exists $::clock_loads [$net getName]] && [dict get $::clock_loads [$net getName]] >= $::spare_clock_loads_max} continue
      lassign [leaf_nearest $leaf $x $y] distance sink
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $net $gated $distance $sink]
      }
    }
    if {$best ne "" && ($best_distance <= $::spare_clock_reach || $want_gated == 2)} {
      return $best
    }
  }
  error "spares: no register leaf net with room for a spare flop at ($x, $y)"
}

# The nearest leaf net of the ungated branch among the given leaves (macro
# leaves or not) that drives no tree buffer, within reach of (x, y), with
# fewer than loads_max spare flops on it: {net distance sink}, or nothing
proc nearest_ungated_leaf {leaves x y reach loads_max macros} {
  set best ""
  set best_distance 1e9
  foreach leaf $leaves {
    lassign $leaf net gated sinks macro repeaters
    if {$gated || $macro != $macros || $repeaters} continue
    set loads [expr {[dict exists $::clock_loads [$net getName]] ? [dict get $::clock_loads [$net getName]] : 0}]
    if {$loads >= $loads_max} continue
    lassign [leaf_nearest $leaf $x $y] distance sink
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $net $distance $sink]
    }
  }
  if {$best ne "" && $best_distance <= $reach} {
    return $best
  }
  return ""
}

# The clock of a spare flop that would hang behind a clock gate and whose
# scan output reaches a design register: the nearest leaf net of the
# ungated branch within the far reach, one that feeds clock gates, a macro
# or registers: {net kind distance sink}
proc spare_far_clock {x y} {
  set found {}
  foreach {kind leaves loads_max macros} [list \
      gate     $::gate_leaf_nets $::spare_gate_loads_max  0 \
      macro    $::leaf_nets      $::spare_macro_loads_max 1 \
      register $::leaf_nets      $::spare_clock_loads_max 0] {
    set best [nearest_ungated_leaf $leaves $x $y $::spare_far_reach $loads_max $macros]
    if {$best ne ""} {
      lassign $best net distance sink
      lappend found [list $net $kind $distance $sink]
    }
  }
  if {![llength $found]} {
    error "spares: no ungated leaf net with room within $::spare_far_reach um of a spare flop at ($x, $y)"
  }
  lindex [lsort -real -index 2 $found] 0
}

# ---------------------------------------------------------------------------
# Nets: ties, clock, scan enable and chain links
# ---------------------------------------------------------------------------

# Nets whose pins change, so that their wires are made again
set changed [dict create]

# Chain links: a scan flop's QN net that reaches the next scan flop's SI,
# kept as {from to from_x from_y to_x to_y from_clock to_clock from_arrival
# to_arrival}, the clock being the leaf net at the flop's clock pin
# Earliest clock arrival at a clock pin at the fast corner, in ps, where
# hold binds; taken once, from the repaired layout's extraction
set arrivals [dict create]
proc clock_arrival {pin_name} {
  if {![dict exists $::arrivals $pin_name]} {
    dict set ::arrivals $pin_name [get_property [get_pins [exact $pin_name]] arrival_min_rise]
  }
  dict get $::arrivals $pin_name
}

proc link_entry {from to} {
  concat [list $from $to] [inst_centre $from] [inst_centre $to] \
    [list [[[$from findITerm CLK] getNet] getName] [[[$to findITerm CLK] getNet] getName] \
          [clock_arrival [$from getName]/CLK] [clock_arrival [$to getName]/CLK]]
}
set links {}
foreach inst [$block getInsts] {
  if {![is_scan_flop [$inst getMaster]]} continue
  set si [$inst findITerm SI]
  set net [$si getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN" && [is_scan_flop [[$iterm getInst] getMaster]]} {
      lappend links [link_entry [$iterm getInst] $inst]
    }
  }
}
record chain_links [llength $links]

set clock_loads [dict create]
set clock_gated 0
set clock_farthest 0.0
set clock_table [open $report_dir/spares_clock.txt w]
set chain_table [open $report_dir/spares_links.txt w]
set link_ranks [dict create 0 0 1 0 2 0]
set chained 0
foreach group $groups {
  lassign $group column row x y
  set tie_name [format "%s_%d_%d_%s0" $spare_prefix $column $row $spare_tie_tag]
  set tie [$block findInst $tie_name]
  set tie_net [odb::dbNet_create $block ${tie_name}_net]
  [$tie findITerm L] connect $tie_net
  dict set changed [$tie_net getName] $tie_net
  foreach spare $spares {
    lassign $spare c r tag inst
    if {$c != $column || $r != $row || $tag eq $spare_tie_tag} continue
    if {$tag ne $spare_flop_tag} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      continue
    }
    # Spare flop: D tied low, clock from the nearest leaf net with room
    [$inst findITerm D] connect $tie_net
    lassign [inst_centre $inst] fx fy
    lassign [spare_clock $fx $fy] best gated distance sink
    set gated [expr {$gated ? 1 : 0}]
    set arrival [clock_arrival $sink]
    [$inst findITerm CLK] connect $best
    dict set changed [$best getName] $best
    dict incr clock_loads [$best getName]
    incr clock_gated $gated
    set clock_farthest [expr {max($clock_farthest, $distance)}]
    puts $clock_table [format "%-28s %-40s %-8s %6.2f" [$inst getName] [$best getName] [expr {$gated ? "gated" : "ungated"}] $distance]

    # Stitched into a link of the chains, preferring one whose
    # flops both hang on the spare's leaf net, then one whose first flop
    # does, so that the shift paths through the spare share most of their
    # clock path; else one whose first flop is clocked later than the spare
    # and whose second earlier, each by the margin, counting each ps short
    # of that as that much more wire. Among equals, the link that it
    # lengthens least.
    set clock_name [$best getName]
    set best_link -1
    set best_cost 1e18
    for {set k 0} {$k < [llength $links]} {incr k} {
      lassign [lindex $links $k] from to ax ay bx by from_clock to_clock from_arrival to_arrival
      if {$from_clock eq $clock_name} {
        set rank [expr {$to_clock eq $clock_name ? 0 : 1}]
        set short 0.0
      } else {
        set rank 2
        set short [expr {max(0.0, $arrival + $spare_link_margin - $from_arrival) + max(0.0, $to_arrival + $spare_link_margin - $arrival)}]
      }
      set cost [expr {$rank * $spare_link_rank_cost + $short * $spare_link_skew_cost
                      + [manhattan $ax $ay $fx $fy] + [manhattan $fx $fy $bx $by] - [manhattan $ax $ay $bx $by]}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best_link $k
        set best_rank $rank
        set best_short $short
      }
    }
    dict incr link_ranks $best_rank
    lassign [lindex $links $best_link] from to
    set link_net [[$to findITerm SI] getNet]
    [$to findITerm SI] disconnect
    [$inst findITerm SI] connect $link_net
    [$inst findITerm SE] connect [[$from findITerm SE] getNet]
    set out_net [odb::dbNet_create $block [$inst getName]_so]
    [$inst findITerm QN] connect $out_net
    [$to findITerm SI] connect $out_net
    foreach net [list $link_net $out_net [[$from findITerm SE] getNet]] {
      dict set changed [$net getName] $net
    }
    # The spare's own links stay open to the next spare, with the arrival
    # of its leaf's nearest sink as its own
    dict set arrivals [$inst getName]/CLK $arrival
    set links [lreplace $links $best_link $best_link [link_entry $from $inst] [link_entry $inst $to]]
    puts $chain_table [format "%-28s %-40s rank %d short %5.1f ps after %-60s before %s" [$inst getName] $clock_name \
      $best_rank $best_short [$from getName] [$to getName]]
    incr chained
  }
}
global_connect
foreach spare $spares {
  [lindex $spare 3] setDoNotTouch 1
}
record spare_flops_chained $chained
record links_on_the_spares_leaf "[dict get $link_ranks 0] both flops, [dict get $link_ranks 1] first flop, [dict get $link_ranks 2] neither"
close $clock_table
close $chain_table
record clock_leaf_nets_used [dict size $clock_loads]
record spare_flops_on_gated_leaves_before_runs $clock_gated
record clock_farthest_register_um [format "%.2f" $clock_farthest]
record clock_loads_added_max [tcl::mathfunc::max {*}[dict values $clock_loads]]

# ---------------------------------------------------------------------------
# The last spare flop before a design register on the ungated branch
# ---------------------------------------------------------------------------

# In functional mode (scan enable low) a spare flop's next state is its D,
# tied low, in every cycle that its clock runs. Behind a clock gate it holds
# its value while the gate is shut, which no register of the RTL matches;
# equivalence cannot decide such a register where its scan output reaches a
# design register. A spare that feeds only other spares reaches nothing in
# functional mode, so the spares behind a gate are gathered into runs that
# end in a spare flop on the ungated branch:
# - a tail is the spares behind gates that lead, one into the next, to a
#   design register's scan input;
# - a tail within the run reach of a run's end, with room in the run, leaves
#   its link (which closes again) and goes in just before that end;
# - else its last spare becomes a run's end: it moves to the nearest leaf
#   net of the ungated branch within the far reach.
# A run's end is clocked ahead of the gated registers next to it (by the
# gate and the gated tree below it) or, on a far leaf, behind the spares
# before it, and a run joins spares on different leaf nets: the shift paths
# into every spare of a run and out of its end get delay cells, one at a
# time, before the scan input, until the hold slack at the fast corner with
# the new wires not yet made reaches the target.
proc hold_slack {pin_name} {
  get_property [get_pins [exact $pin_name]] slack_min
}
set spare_names [dict create]
foreach spare $spares {
  dict set spare_names [[lindex $spare 3] getName] 1
}
proc is_spare {inst} {
  dict exists $::spare_names [$inst getName]
}
proc behind_gate {inst} {
  set clock [[$inst findITerm CLK] getNet]
  foreach leaf $::leaf_nets {
    if {[lindex $leaf 0] eq $clock} {
      return [lindex $leaf 1]
    }
  }
  return 0
}
# The scan input that a flop's scan output drives
proc next_input {inst} {
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "spares: [$inst getName] drives no scan input"
}
# The flop that a flop's scan output reaches, through buffers
proc next_flop {inst} {
  set iterm [next_input $inst]
  while {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    set out [[$iterm getInst] findITerm Y]
    set found ""
    foreach load [[$out getNet] getITerms] {
      if {[$load isInputSignal]} {
        set found $load
      }
    }
    if {$found eq ""} {
      error "spares: the buffer [[$iterm getInst] getName] on a scan path drives nothing"
    }
    set iterm $found
  }
  $iterm getInst
}
# The flop whose scan output drives a flop's scan input directly, or nothing
proc previous_flop {inst} {
  set driver [[[$inst findITerm SI] getNet] getFirstOutput]
  if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} {
    return ""
  }
  return [$driver getInst]
}
proc mark_changed {args} {
  foreach net $args {
    dict set ::changed [$net getName] $net
  }
}
proc set_touch {insts value} {
  foreach inst $insts {
    $inst setDoNotTouch $value
  }
}

set run_ends {}
set run_sizes [dict create]
set far_farthest 0.0
set far_buffers 0
set moved_tails 0
set far_table [open $report_dir/spares_runs.txt w]
foreach spare $spares {
  lassign $spare column row tag last
  if {$tag ne $spare_flop_tag || ![behind_gate $last]} continue
  set next [next_input $last]
  if {[is_spare [next_flop $last]]} continue
  # The tail: this spare and the gated spares that lead into it
  set tail [list $last]
  while {1} {
    set before [previous_flop [lindex $tail 0]]
    if {$before eq "" || ![is_spare $before] || ![behind_gate $before]} break
    set tail [linsert $tail 0 $before]
  }
  set first [lindex $tail 0]
  lassign [inst_centre $last] fx fy

  # The nearest run end within reach with room for the tail
  set end ""
  set end_distance 1e9
  foreach candidate $run_ends {
    lassign [inst_centre $candidate] ex ey
    set distance [manhattan $fx $fy $ex $ey]
    if {$distance <= $spare_run_reach && $distance < $end_distance
        && [dict get $run_sizes [$candidate getName]] + [llength $tail] <= $spare_run_max} {
      set end $candidate
      set end_distance $distance
    }
  }
  if {$end ne ""} {
    # Close the tail's link, then put the tail just before the run's end
    set_touch [concat $tail [list $end]] 0
    set in_net [[$first findITerm SI] getNet]
    set out_net [[$last findITerm QN] getNet]
    $next disconnect
    $next connect $in_net
    [$first findITerm SI] disconnect
    set end_in [[$end findITerm SI] getNet]
    [$end findITerm SI] disconnect
    [$first findITerm SI] connect $end_in
    [$end findITerm SI] connect $out_net
    set_touch [concat $tail [list $end]] 1
    mark_changed $in_net $out_net $end_in
    dict incr run_sizes [$end getName] [llength $tail]
    incr moved_tails
    puts $far_table [format "%-28s tail of %d joins the run ending at %-28s %6.2f um away; its link to %s closes" \
      [$last getName] [llength $tail] [$end getName] $end_distance [[$next getInst] getName]]
    continue
  }

  # A new run's end on the ungated branch
  set old_clock [[$last findITerm CLK] getNet]
  lassign [spare_far_clock $fx $fy] best kind distance sink
  $last setDoNotTouch 0
  [$last findITerm CLK] disconnect
  [$last findITerm CLK] connect $best
  # A run end farther from its leaf net than the buffer reach takes its
  # clock through a buffer beside the leaf net's nearest sink, which drives
  # the long wire, so that the leaf net's slew stays as it was
  if {$spare_far_buffer ne "" && $distance > $spare_far_buffer_reach} {
    insert_buffer -buffer_cell $spare_far_buffer -load_pins [get_pins [exact "[$last getName]/CLK"]] \
      -buffer_name clkspare -net_name clkspare
    set cell [[[[$last findITerm CLK] getNet] getFirstOutput] getInst]
    lassign [inst_centre [$block findInst [lindex [split $sink /] 0]]] bx by
    lassign [take_site [[$cell getMaster] getWidth] [dbu $bx] [dbu $by]] cx cy orient
    $cell setOrient $orient
    $cell setLocation $cx $cy
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    mark_changed [[$last findITerm CLK] getNet]
    incr far_buffers
  }
  $last setDoNotTouch 1
  dict incr clock_loads [$old_clock getName] -1
  dict incr clock_loads [$best getName]
  mark_changed $old_clock $best
  lappend run_ends $last
  dict set run_sizes [$last getName] [llength $tail]
  set far_farthest [expr {max($far_farthest, $distance)}]
  puts $far_table [format "%-28s tail of %d ends a run on %-32s %-8s %6.2f um" [$last getName] [llength $tail] [$best getName] $kind $distance]
}

# Delay cells into each run end and out of it
set hold_cells 0
set hold_links 0
proc hold_fix {pin_name near_inst} {
  set iterm [[$::block findInst [lindex [split $pin_name /] 0]] findITerm [lindex [split $pin_name /] 1]]
  set start [hold_slack $pin_name]
  set slack $start
  set added 0
  lassign [inst_centre $near_inst] nx ny
  while {$slack < $::spare_hold_target} {
    if {$added >= $::spare_hold_cells_max} {
      error "spares: $pin_name keeps [format %.1f $slack] ps of hold slack after $added delay cells"
    }
    set load [$iterm getInst]
    set touch [$load isDoNotTouch]
    $load setDoNotTouch 0
    insert_buffer -buffer_cell $::spare_hold_cell -load_pins [get_pins [exact $pin_name]] \
      -buffer_name scan_delay -net_name scan_delay
    $load setDoNotTouch $touch
    set cell [[[$iterm getNet] getFirstOutput] getInst]
    lassign [take_site [[$cell getMaster] getWidth] [dbu $nx] [dbu $ny]] cx cy orient
    $cell setOrient $orient
    $cell setLocation $cx $cy
    $cell setPlacementStatus PLACED
    mark_changed [$iterm getNet]
    incr added
    set slack [hold_slack $pin_name]
  }
  incr ::hold_cells $added
  incr ::hold_links [expr {$added > 0}]
  puts $::far_table [format "hold %-70s %7.1f -> %7.1f ps with %d delay cells" $pin_name $start $slack $added]
}
foreach spare $spares {
  lassign $spare column row tag inst
  if {$tag eq $spare_flop_tag && ([behind_gate $inst] || $inst in $run_ends)} {
    hold_fix "[$inst getName]/SI" $inst
  }
}
foreach end $run_ends {
  set next [next_input $end]
  hold_fix "[[$next getInst] getName]/[[$next getMTerm] getName]" [$next getInst]
}
close $far_table

set behind_gates 0
set behind_gates_to_design 0
foreach spare $spares {
  lassign $spare column row tag inst
  if {$tag ne $spare_flop_tag || ![behind_gate $inst]} continue
  incr behind_gates
  if {![is_spare [next_flop $inst]]} {
    incr behind_gates_to_design
  }
}
if {$behind_gates_to_design} {
  error "spares: $behind_gates_to_design spare flops behind a clock gate still feed a design register"
}
record run_ends_on_the_ungated_branch [llength $run_ends]
record tails_moved_into_runs $moved_tails
record run_end_clock_farthest_um [format "%.2f" $far_farthest]
if {$spare_far_buffer ne ""} {
  record run_end_clock_buffers "$far_buffers ($spare_far_buffer beyond $spare_far_buffer_reach um)"
}
record spare_flops_behind_gates "$behind_gates, each feeding only another spare flop's scan input"
record hold_delay_cells "$hold_cells on $hold_links shift paths ($spare_hold_cell, target $spare_hold_target ps)"

# The delay cells into legal sites, every other cell held
foreach spare $spares {
  [lindex $spare 3] setPlacementStatus LOCKED
}
detailed_placement
check_placement
foreach spare $spares {
  [lindex $spare 3] setPlacementStatus PLACED
}

# Every existing instance keeps its place and its status from the repaired
# layout; the spares stay placed and untouchable
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}

# ---------------------------------------------------------------------------
# Capacity of the placed groups, at the rule's reach
# ---------------------------------------------------------------------------

set short_list [capacity_short]
set short_points [llength $short_list]
set short_places {}
foreach point [lrange $short_list 0 11] {
  lappend short_places [format "(%.1f, %.1f)" {*}$point]
}
foreach {tag wanted} $spare_capacity {
  record least_${tag}_in_reach "[dict get $least $tag] (rule $wanted)"
}
record sample_points [llength $samples]
record sample_points_near_registers $flop_points
record sample_points_short $short_points
if {$short_points} {
  record sample_points_short_at [join $short_places " "]
  error "spares: $short_points sample points have fewer spares within $spare_reach um than the rule asks"
}

# ---------------------------------------------------------------------------
# Route the new and changed nets
# ---------------------------------------------------------------------------

set destroyed 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
record nets_changed_or_new [dict size $changed]
record wires_destroyed $destroyed

set congestion_report $report_dir/spares_congestion.rpt
file delete -force $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
set overflow [overflow_tracks $congestion_report]

# The register files' pin columns steer the router as in the routing stage
add_pin_columns
detailed_route \
  -output_drc           $report_dir/spares_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -verbose 1
set drc_count [detailed_route_num_drvs]

remove_pin_columns
filler_placement $filler_cells
global_connect
check_placement

record instances_before $instances_before
record instances_after [lindex [cell_figures] 1]
record overflow $overflow
record router_violations $drc_count
close $spare_report

# ---------------------------------------------------------------------------
# Save, then sign-off timing of both grades and shift
# ---------------------------------------------------------------------------

write_db  $build_dir/final.odb
write_def $build_dir/final.def

read_extraction $build_dir/final.spef
check_antennas -report_file $report_dir/spares_antennas.rpt
routed_timing spares $overflow $drc_count
