# ============================================================================
# pin_columns.tcl : M5 obstructions over the register files' pin columns
# ============================================================================

# Each register file pin on M4 stands 24 nm from the ends of the macro's own
# M4 supply stripes, which are 96 nm wide and ask for 72 nm. A via dropped
# onto the pin lands wider than the pin and breaks that spacing, so M5 is
# blocked over the pin column and the router enters the pins on M4 from the
# channel. The obstructions only steer the router: they leave the saved
# layout, since a spacing check of that layout counts each one as M5 metal
# 120 nm wide.

proc add_pin_columns {} {
  set block        [ord::get_db_block]
  set dbu          [$block getDbUnitsPerMicron]
  set guard        [expr {round($::pin_column_guard * $dbu)}]
  set column_layer [[ord::get_db_tech] findLayer $::pin_column_layer]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::tile_master} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set x0 [expr {[tcl::mathfunc::min {*}$xs] - $guard}]
    set y0 [expr {[tcl::mathfunc::min {*}$ys] - $guard}]
    set x1 [expr {[tcl::mathfunc::max {*}$xs] + $guard}]
    set y1 [expr {[tcl::mathfunc::max {*}$ys] + $guard}]
    set column [odb::dbObstruction_create $block $column_layer $x0 $y0 $x1 $y1]

    # Counted as a minimum-width wire, so that the tracks beside it stay open
    $column setEffectiveWidth [$column_layer getWidth]
  }
}

proc remove_pin_columns {} {
  set block        [ord::get_db_block]
  set column_layer [[ord::get_db_tech] findLayer $::pin_column_layer]
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $column_layer} {
      odb::dbObstruction_destroy $obstruction
    }
  }
}
