# ============================================================================
# eco1.tcl : ECO 1 connections made on the taped-out layout
# ============================================================================
#
# Reads the tape-out layout (final.odb), makes the connections of the ECO plan
# (scripts/eco_plan), unloads and cuts off the gates that the plan
# displaces, and writes the patched layout as DEF with the changed nets
# unrouted. No instance is added, removed, moved or resized. Every changed
# net must lie on the remade masks alone, since its wires are routed anew.

source flow/settings.tcl

set eco_dir    build/cbr_eco1
set plan_dir   $eco_dir/plan
set eco_report $eco_dir/reports
file mkdir $eco_report

# Masks that the ECO keeps
set frozen_layers {M5 M6 M7 V4 V5 V6}

read_db $build_dir/final.odb

set block [ord::get_db_block]
set instances_before [llength [$block getInsts]]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

set record [open $eco_report/eco1_edit.txt w]
proc record {key value} {
  puts $::record [format "%-28s %s" $key $value]
  puts [format "eco1: %-28s %s" $key $value]
}

# Layers of a net's wires and vias
proc wire_layers {net} {
  set layers [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        dict set layers [$layer getName] 1
      }
      foreach box [$via getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [lsort [dict keys $layers]]
}

# ---------------------------------------------------------------------------
# Connections of the plan
# ---------------------------------------------------------------------------

# Pins of a net as instance/pin names
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set changed [dict create]
set pins_before [dict create]
set untouched [dict create]
set created 0
set edits [open $plan_dir/edits.tsv]
while {[gets $edits line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line \t] action inst_name pin_name net_name
  if {$action ne "connect"} {
    error "eco1: unknown action $action in the plan"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco1: the plan names $inst_name, which the layout lacks"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco1: $inst_name has no pin $pin_name"
  }

  # Spares are dont_touch, which bars any edit of their pins; they keep it
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    dict set untouched $inst_name 1
  }
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old isDoNotTouch]} {
    error "eco1: net [$old getName] is dont_touch"
  }
  if {$old ne "NULL"} {
    if {![dict exists $pins_before [$old getName]]} {
      dict set pins_before [$old getName] [net_pins $old]
    }
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    dict set pins_before $net_name {}
    incr created
  }
  if {![dict exists $pins_before $net_name]} {
    dict set pins_before $net_name [net_pins $net]
  }
  $iterm connect $net
  dict set changed $net_name 1
}
close $edits
foreach inst_name [dict keys $untouched] {
  [$block findInst $inst_name] setDoNotTouch 1
}
record nets_created $created

# ---------------------------------------------------------------------------
# Changed nets: routed anew, or trimmed where they lie on frozen masks and
# only lost pins. A displaced gate keeps its output net, now without loads.
# ---------------------------------------------------------------------------

proc pin_layer {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        return [string range [$layer getName] 1 end]
      }
    }
  }
  return 1
}

set displaced {}
set on_frozen {}
set routed_file [open $eco_dir/routed_nets.txt w]
set trim_file [open $eco_dir/trimmed_pins.tsv w]
puts $trim_file "# net\trole\tpin\tlayer\tx0\ty0\tx1\ty1"
set routed 0
set trimmed 0
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set before [dict get $pins_before $name]
  set after [net_pins $net]
  set gained [lmap pin $after {expr {$pin in $before ? [continue] : $pin}}]
  set lost [lmap pin $before {expr {$pin in $after ? [continue] : $pin}}]
  set layers [wire_layers $net]
  set layer_text [expr {[llength $layers] ? [join $layers " "] : "none"}]

  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      lappend displaced "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName]), net $name"
    }
  }

  # A net on the frozen masks that only lost pins keeps those wires; only
  # its dangling branches below them are taken off (scripts/eco_def trim)
  set frozen_here [lmap layer $layers {expr {$layer in $frozen_layers ? $layer : [continue]}}]
  if {[llength $gained] || ![llength $frozen_here]} {
    puts $routed_file $name
    incr routed
    puts $record [format "%-28s %s, +%d -%d pins, layers before %s" routed_net $name [llength $gained] [llength $lost] $layer_text]
    foreach layer $layers {
      if {$layer in $frozen_layers} {
        lappend on_frozen "$name ($layer)"
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  } else {
    incr trimmed
    puts $record [format "%-28s %s, -%d pins, layers %s" trimmed_net $name [llength $lost] $layer_text]
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      puts $trim_file [join [list $name keep "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [pin_layer $iterm] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      puts $trim_file [join [list $name keep [$bterm getName] 9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
    }
    foreach pin $lost {
      lassign [split $pin /] inst_name pin_name
      set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
      puts $trim_file [join [list $name drop $pin 1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
    }
  }
}
close $routed_file
close $trim_file
record nets_routed $routed
record nets_trimmed $trimmed
record gates_displaced [llength $displaced]
foreach gate $displaced {
  puts $record [format "%-28s %s" displaced_gate $gate]
}

# ---------------------------------------------------------------------------
# Instances unchanged
# ---------------------------------------------------------------------------

set moved 0
foreach inst [$block getInsts] {
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {![dict exists $places_before [$inst getName]] || [dict get $places_before [$inst getName]] ne $now} {
    incr moved
  }
}
record instances [llength [$block getInsts]]
record instances_changed $moved
close $record

if {[llength $on_frozen]} {
  error "eco1: changed nets have wires on frozen layers: [join $on_frozen {, }]"
}
if {$moved || [llength [$block getInsts]] != $instances_before} {
  error "eco1: $moved instances were changed or the count moved"
}

write_def $eco_dir/patched_untrimmed.def
