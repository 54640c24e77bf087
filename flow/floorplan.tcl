# ============================================================================
# floorplan.tcl : outline, macros, taps and pins of the cbr level
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

foreach lef $lefs {
  read_lef $lef
}
foreach lib $liberty_slow {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_sdc $sdc_func

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Scan flops are larger than the flops they replace; count them as placed
set swap_growth {}
foreach {plain scan} $scan_swap {
  set plain_master [[ord::get_db] findMaster $plain]
  set scan_master  [[ord::get_db] findMaster $scan]
  dict set swap_growth $plain [expr {[master_area $scan_master] - [master_area $plain_master]}]
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $swap_growth [$master getName]]} {
    set cell_area [expr {$cell_area + [dict get $swap_growth [$master getName]]}]
  }
}

set core_height [expr {$core_rows * $row_height}]
set core_width  [expr {$core_sites * $site_width}]
set core_area   [expr {$core_width * $core_height}]
set scale       [expr {$core_width / $floor_width}]

set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx  [expr {$core_urx + $margin_x}]
set die_ury  [expr {$core_ury + $margin_y}]

if {abs($die_urx - $die_width) > 0.001 || abs($die_ury - $die_height) > 0.001} {
  error [format "rows, sites and margins give a die of %.3f x %.3f um, not the frozen %.3f x %.3f um" \
    $die_urx $die_ury $die_width $die_height]
}

# The outline never follows the netlist. A netlist that has outgrown it
# stops the flow here, before placement would fail on it.
set placed_area  [expr {$cell_area * $placed_growth}]
set utilization  [expr {($placed_area + $macro_area) / $core_area}]
set free_area    0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set width  [expr {[$master getWidth] / double($dbu) + 2 * $macro_halo}]
    set height [expr {[$master getHeight] / double($dbu) + 2 * $macro_halo}]
    set free_area [expr {$free_area + $width * $height}]
  }
}
set free_area    [expr {$core_area - $free_area}]
set cell_density [expr {$placed_area / $free_area}]
if {$cell_density > $place_density} {
  error [format "placed cells need %.1f%% of the free core, over the placement density of %.0f%%" \
    [expr {100 * $cell_density}] [expr {100 * $place_density}]]
}

initialize_floorplan \
  -die_area  [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site      $site

# A core whose west edge is off the site grid counted from the die's corner
# (a slot's side margins, 2.709 um in the derivative's) loses a site: the
# rows are snapped east to the grid. They are made again at the core's edge
# with every site, and every layer's tracks move east with them by the same
# amount, so that rows, cells and tracks stand as they do on the grid.
set grid_shift [expr {round($core_llx * $dbu) % round($site_width * $dbu)}]
if {$grid_shift != 0} {
  set row_site    [[lindex [$block getRows] 0] getSite]
  foreach row [$block getRows] {
    odb::dbRow_destroy $row
  }
  set site_dbu [expr {round($site_width * $dbu)}]
  set row_dbu  [expr {round($row_height * $dbu)}]
  for {set index 0} {$index < $core_rows} {incr index} {
    odb::dbRow_create $block ROW_$index $row_site [expr {round($core_llx * $dbu)}] \
      [expr {round($core_lly * $dbu) + $index * $row_dbu}] [expr {$index % 2 ? "MX" : "R0"}] HORIZONTAL \
      $core_sites $site_dbu
  }
  $block setCoreArea [odb::new_Rect [expr {round($core_llx * $dbu)}] [expr {round($core_lly * $dbu)}] \
    [expr {round($core_urx * $dbu)}] [expr {round($core_ury * $dbu)}]]
  puts [format "floorplan: %d rows of %d sites made again at x = %.3f um, %.3f um off the site grid" \
    $core_rows $core_sites $core_llx [expr {double($grid_shift) / $dbu}]]
}

# Tracks from the set-up for M1 to M7 only: it keeps the kit's Pad layer,
# which nothing joins to M7, and signals and supplies stop at M7
set handle [open $platform_tracks]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && ![regexp {^M[1-7]$} $layer]} {
    continue
  }
  if {$grid_shift != 0 && [regexp {^(.*-x_offset\s+)([-\d.]+)(.*)$} $line -> head offset tail]} {
    set line [format "%s%.3f%s" $head [expr {$offset + double($grid_shift) / $dbu}] $tail]
  }
  eval $line
}
close $handle

set outline [open $report_dir/floorplan_outline.txt w]
puts $outline [format "cell_area_um2     %.1f" $cell_area]
puts $outline [format "placed_area_um2   %.1f" $placed_area]
puts $outline [format "macro_area_um2    %.1f" $macro_area]
puts $outline [format "core_rows         %d" $core_rows]
puts $outline [format "core_um           %.3f x %.3f" $core_width $core_height]
puts $outline [format "die_um            %.3f x %.3f" $die_urx $die_ury]
puts $outline [format "utilization_pct   %.1f (starting %.0f)" [expr {100 * $utilization}] [expr {100 * $start_utilization}]]
puts $outline [format "cell_density_pct  %.1f of the free core (placement density %.0f)" [expr {100 * $cell_density}] [expr {100 * $place_density}]]
close $outline

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# Region edges in core coordinates, scaled with the core width
proc region_x {edge} {
  expr {$::core_llx + $edge * $::scale}
}

proc snap_site {x} {
  set offset [expr {$x - $::core_llx}]
  expr {$::core_llx + round($offset / $::site_width) * $::site_width}
}

proc find_macros {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set name [$inst getName]
    set indices [lrange [regexp -inline -- $pattern $name] 1 end]
    if {![llength $indices]} {
      error "macro $name of $master_name does not match its name pattern"
    }
    lappend found [list {*}$indices $inst]
  }
  return $found
}

# The macros' pins are small squares on M4, which the router reaches only
# when they sit on an M4 track. Each macro therefore moves by up to one track
# pitch, toward the inside of the core, until its pins do.
proc pin_track_shift {inst y orient} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set layer  [[ord::get_db_tech] findLayer $::macro_pin_layer]
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
  set master [$inst getMaster]
  set pin    ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin [[lindex [$mterm getMPins] 0] getBBox]
      break
    }
  }
  set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {$orient in {MX R180}} {
    set centre [expr {[$master getHeight] - $centre}]
  }
  set placed [expr {round($y * $dbu) + $centre}]
  set off    [expr {($placed - $origin) % $step}]
  if {$off == 0} {
    return 0.0
  }
  set up   [expr {double($step - $off) / $dbu}]
  set down [expr {-double($off) / $dbu}]
  if {$y + $down < $::core_lly} {
    return $up
  }
  if {$y + [$master getHeight] / double($dbu) + $up > $::core_ury} {
    return $down
  }
  expr {abs($down) < $up ? $down : $up}
}

proc put_macro {inst x y orient} {
  set y [expr {$y + [pin_track_shift $inst $y $orient]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Vertex queue: two banks at the east end of the input region, pins west,
# side by side on the north edge so that the south half of the region runs
# open into the channel between the tile buffers
set queue_macros [find_macros $queue_master $queue_pattern]
if {[llength $queue_macros] != 2} {
  error "expected 2 $queue_master macros, found [llength $queue_macros]"
}
foreach entry $queue_macros {
  lassign $entry bank inst
  set width  [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [expr {[region_x [lindex $region_input 1]] - $width - $macro_halo}]
  if {$queue_pair} {
    set x [expr {$x - (1 - $bank) * ($width + $queue_channel)}]
    put_macro $inst [snap_site $x] [expr {$core_ury - $height}] MX
  } elseif {$bank == 0} {
    put_macro $inst [snap_site $x] $core_lly R0
  } else {
    put_macro $inst [snap_site $x] [expr {$core_ury - $height}] MX
  }
}

# Tile buffers: buffer 0 flush with the north edge, buffer 1 with the south
# edge. Row banks 0 and 1 of one column bank face each other over a channel.
set tile_macros [find_macros $tile_master $tile_pattern]
if {[llength $tile_macros] != 16} {
  error "expected 16 $tile_master macros, found [llength $tile_macros]"
}
set tile_master_obj [[ord::get_db] findMaster $tile_master]
set tile_width  [expr {[$tile_master_obj getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master_obj getHeight] / double($dbu)}]
set bank_x0     [region_x [lindex $region_bank 0]]
set bank_x1     [region_x [lindex $region_bank 1]]
set tile_channel [expr {($bank_x1 - $bank_x0 - 8 * $tile_width - 3 * $macro_back_gap) / 4}]

foreach entry $tile_macros {
  lassign $entry buffer row column inst
  set pair_x [expr {$bank_x0 + $column * (2 * $tile_width + $tile_channel + $macro_back_gap)}]
  if {$row == 0} {
    set x [snap_site $pair_x]
  } else {
    set x [snap_site [expr {$pair_x + $tile_width + $tile_channel}]]
  }
  if {$buffer == 0} {
    set y      [expr {$core_ury - $tile_height}]
    set orient [expr {$row == 0 ? "R180" : "MX"}]
  } else {
    set y      $core_lly
    set orient [expr {$row == 0 ? "MY" : "R0"}]
  }
  put_macro $inst $x $y $orient
}

# Patch library: two facing pairs, each of an even-row and an odd-row macro
set library_macros [find_macros $library_master $library_pattern]
if {[llength $library_macros] != 4} {
  error "expected 4 $library_master macros, found [llength $library_macros]"
}
set library_master_obj [[ord::get_db] findMaster $library_master]
set library_width [expr {[$library_master_obj getWidth] / double($dbu)}]
set library_x0    [region_x [lindex $region_library 0]]
set library_channel [expr {($core_urx - $library_x0 - 4 * $library_width - $macro_back_gap) / 2}]

foreach entry $library_macros {
  lassign $entry index inst
  set pair [expr {$index % 2}]
  set pair_x [expr {$library_x0 + $pair * (2 * $library_width + $library_channel + $macro_back_gap)}]
  if {$index < 2} {
    put_macro $inst [snap_site $pair_x] $core_lly MY
  } else {
    put_macro $inst [snap_site [expr {$pair_x + $library_width + $library_channel}]] $core_lly R0
  }
}

set macro_report [open $report_dir/floorplan_macros.txt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $macro_report [format "%-60s %-20s %-5s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $macro_report

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return $names
}

set north_pins [port_names in_*]
set south_pins [port_names out_*]
set west_pins  [concat [port_names clk] [port_names rst_n] [port_names scan_*]]

set north_region [format "top:%.3f-%.3f" [region_x [lindex $region_input 0]] [region_x [lindex [set region_$north_pins_region] 1]]]
set south_region [format "bottom:%.3f-%.3f" [region_x [lindex $region_bank 0]] [region_x [lindex $region_bank 1]]]

set_io_pin_constraint -pin_names $north_pins -region $north_region
set_io_pin_constraint -pin_names $south_pins -region $south_region
set_io_pin_constraint -pin_names $west_pins  -region left:*

# Pins keep clear of the macros along the north and south edges. Over those,
# only M6 runs sideways, and it shorted with the wires that led the pins to
# the channels.
proc exclude_span {edge from to} {
  if {$to - $from < $::site_width} {
    return {}
  }
  list -exclude [format "%s:%.3f-%.3f" $edge $from $to]
}

set edge_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0  [expr {[$box xMin] / double($dbu) - $macro_halo}]
  set x1  [expr {[$box xMax] / double($dbu) + $macro_halo}]
  if {[$box yMax] / double($dbu) > $core_ury - $macro_halo} {
    lappend edge_macros {*}[exclude_span top $x0 $x1]
  }
  if {[$box yMin] / double($dbu) < $core_lly + $macro_halo} {
    lappend edge_macros {*}[exclude_span bottom $x0 $x1]
  }
}
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v {*}$edge_macros

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------

write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
