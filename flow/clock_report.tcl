# ============================================================================
# clock_report.tcl : clock tree figures of one corner and mode
# ============================================================================

source flow/settings.tcl

set corner [string tolower $::env(REPORT_CORNER)]
set mode   $::env(REPORT_MODE)
if {![dict exists $view_liberty $corner]} {
  error "no libraries for corner $corner; corners are [dict keys $view_liberty]"
}

# The hand-off constraints of the mode carry the propagated clock and the
# reference pins of the built tree
set odb_file  $build_dir/final.odb
set spef_file $view_dir/cbr_$corner.spef
set sdc_files [list $view_dir/cbr_$mode.sdc]
if {[info exists ::env(REPORT_ODB)]} {
  set odb_file $::env(REPORT_ODB)
}
if {[info exists ::env(REPORT_SDC)]} {
  set sdc_files $::env(REPORT_SDC)
}
foreach file [concat [list $odb_file $spef_file] $sdc_files] {
  if {![file isfile $file]} {
    error "clock report: $file does not exist"
  }
}

set out_dir $report_dir/clock
if {[info exists ::env(REPORT_OUT)]} {
  set out_dir $::env(REPORT_OUT)
}
file mkdir $out_dir
set name    ${mode}_$corner

# ---------------------------------------------------------------------------
# Design and constraints
# ---------------------------------------------------------------------------

foreach lib [dict get $view_liberty $corner] {
  read_liberty $lib
}
read_db $odb_file
read_spef $spef_file
foreach file $sdc_files {
  read_sdc $file
}

# The views' clock tree arcs are the tree's latency without derates, so
# the report for them is made without the derates too
if {[info exists ::env(REPORT_NO_DERATES)] && $::env(REPORT_NO_DERATES)} {
  unset_timing_derate
}

set clocks [all_clocks]
if {![llength $clocks]} {
  error "clock report: the constraints create no clock"
}
foreach clock $clocks {
  if {![get_property $clock is_propagated]} {
    error "clock report: clock [get_name $clock] is not propagated; its figures would be ideal"
  }
}

# ---------------------------------------------------------------------------
# Tree from the clock port
# ---------------------------------------------------------------------------

# A tree cell is a buffer, an inverter or a clock gate of the libraries;
# every other cell on a clock net is a sink.
proc cell_kind {master} {
  global cell_kinds
  if {![info exists cell_kinds($master)]} {
    set kind sink
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$lib_cell ne ""} {
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        set kind buffer
      } elseif {[get_property $lib_cell is_clock_gate]} {
        set kind gate
      }
    }
    set cell_kinds($master) $kind
  }
  return $cell_kinds($master)
}

set block      [ord::get_db_block]
set port_term  [$block findBTerm $clock_port]
if {$port_term eq "NULL" || [$port_term getNet] eq "NULL"} {
  error "clock report: port $clock_port drives no net"
}

set tree_cells {}
set root_pins  {}
set sinks      {}
set nets       [list [list [$port_term getNet] 0]]
while {[llength $nets]} {
  lassign [lindex $nets 0] net depth
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set kind   [cell_kind $master]
    if {$kind eq "sink"} {
      set group [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
      lappend sinks [list [$inst getName]/[[$iterm getMTerm] getName] $group $depth [$inst getName]]
      continue
    }
    # A clock gate's enable and test pins are no part of the tree
    if {$kind eq "gate" && ![get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_clock]} {
      continue
    }
    dict set tree_cells [$inst getName] [list $master $kind [expr {$depth + 1}]]
    if {$depth == 0} {
      lappend root_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [list [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
}

set buffer_count 0
set gate_count   0
set by_master    {}
dict for {inst cell} $tree_cells {
  lassign $cell master kind
  dict incr by_master "$kind $master"
  if {$kind eq "buffer"} {
    incr buffer_count
  } else {
    incr gate_count
  }
}
if {$buffer_count == 0} {
  error "clock report: no clock buffer between $clock_port and its sinks; the database has no clock tree"
}

# Every register the timer clocks must hang on this tree. The database
# escapes brackets in names and the timer does not.
set on_tree {}
foreach sink $sinks {
  dict set on_tree [string map {\\ {}} [lindex $sink 0]] 1
}
foreach inst [dict keys $tree_cells] {
  dict set on_tree [string map {\\ {}} $inst] 1
}
set off_tree {}
foreach pin [all_registers -clock_pins] {
  set pin_name [get_full_name $pin]
  if {![dict exists $on_tree $pin_name] && ![dict exists $on_tree [file dirname $pin_name]]} {
    lappend off_tree $pin_name
  }
}
if {[llength $off_tree]} {
  error "clock report: [llength $off_tree] register clock pins are not on the tree of $clock_port, first [lindex $off_tree 0]"
}

# ---------------------------------------------------------------------------
# Arrivals at the sinks
# ---------------------------------------------------------------------------

proc arrival {object key} {
  set value [get_property $object $key]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

set port_pin   [get_ports $clock_port]
set port_early [arrival $port_pin arrival_min_rise]
set port_late  [arrival $port_pin arrival_max_rise]
set port_slew  [get_property $port_pin slew_max_rise]

# The driving cell of the constraints counts from the port to the first
# tree cell, which the top's own driver replaces
set root_early {}
set root_late  {}
foreach pin_name $root_pins {
  set pin [get_pins [string map {\\ {}} $pin_name]]
  lappend root_early [arrival $pin arrival_min_rise]
  lappend root_late  [arrival $pin arrival_max_rise]
}

set registers {}
set macros    {}
set missing   {}
foreach sink $sinks {
  lassign $sink pin_name group depth inst_name
  set pin   [get_pins $pin_name]
  set early [arrival $pin arrival_min_rise]
  set late  [arrival $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    lappend missing $pin_name
    continue
  }
  set figures [list [expr {$early - $port_early}] [expr {$late - $port_late}] $depth \
    [get_property $pin slew_max_rise]]
  if {$group eq "macro"} {
    dict set macros $inst_name [lindex [split $pin_name /] end] $figures
  } else {
    dict set registers $pin_name $figures
  }
}
if {[llength $missing]} {
  error "clock report: [llength $missing] sink clock pins have no arrival, first [lindex $missing 0]"
}
if {![dict size $registers]} {
  error "clock report: no register clock pin on the tree of $clock_port"
}

proc spread {values} {
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set register_early [lmap {pin figures} $registers {lindex $figures 0}]
set register_late  [lmap {pin figures} $registers {lindex $figures 1}]
set register_depth [lmap {pin figures} $registers {lindex $figures 2}]
set register_slew  [lmap {pin figures} $registers {lindex $figures 3}]
lassign [spread $register_early] early_min early_max
lassign [spread $register_late]  late_min  late_max
lassign [spread $register_depth] depth_min depth_max
set register_mean [expr {([tcl::mathop::+ {*}$register_early] + [tcl::mathop::+ {*}$register_late]) \
  / (2.0 * [dict size $registers])}]

set macro_early {}
set macro_late  {}
dict for {inst pins} $macros {
  dict for {pin figures} $pins {
    lappend macro_early [lindex $figures 0]
    lappend macro_late  [lindex $figures 1]
  }
}

# Levels count the buffers and gates from the port to the deepest sink
set level_max $depth_max
foreach sink $sinks {
  set level_max [expr {max($level_max, [lindex $sink 2])}]
}

# ---------------------------------------------------------------------------
# Skew as the timer reports it
# ---------------------------------------------------------------------------

proc skew_report {kind} {
  sta::with_output_to_variable text {report_clock_skew -$kind -digits 2}
  if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+$kind skew" $text all value]} {
    error "clock report: no $kind skew in report_clock_skew:\n$text"
  }
  list $value $text
}
lassign [skew_report setup] setup_skew setup_text
lassign [skew_report hold]  hold_skew  hold_text

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

set figures [dict create \
  corner               $corner \
  mode                 $mode \
  database             $odb_file \
  parasitics           $spef_file \
  constraints          [join $sdc_files " "] \
  port_arrival_early   $port_early \
  port_arrival_late    $port_late \
  port_slew            $port_slew \
  root_arrival_early   [format %.2f [tcl::mathfunc::min {*}$root_early]] \
  root_arrival_late    [format %.2f [tcl::mathfunc::max {*}$root_late]] \
  registers            [dict size $registers] \
  register_insertion_min [format %.2f $early_min] \
  register_insertion_max [format %.2f $late_max] \
  register_late_min    [format %.2f $late_min] \
  register_early_max   [format %.2f $early_max] \
  register_mean        [format %.2f $register_mean] \
  register_skew_late   [format %.2f [expr {$late_max - $late_min}]] \
  register_skew_early  [format %.2f [expr {$early_max - $early_min}]] \
  register_slew_max    [format %.2f [tcl::mathfunc::max {*}$register_slew]] \
  macro_pins           [llength $macro_early] \
  macro_insertion_min  [format %.2f [tcl::mathfunc::min {*}$macro_early]] \
  macro_insertion_max  [format %.2f [tcl::mathfunc::max {*}$macro_late]] \
  all_insertion_min    [format %.2f [tcl::mathfunc::min $early_min {*}$macro_early]] \
  all_insertion_max    [format %.2f [tcl::mathfunc::max $late_max {*}$macro_late]] \
  setup_skew           $setup_skew \
  hold_skew            $hold_skew \
  tree_buffers         $buffer_count \
  tree_gates           $gate_count \
  levels               $level_max \
  register_levels_min  $depth_min \
  register_levels_max  $depth_max]

set tsv [open $out_dir/$name.tsv w]
dict for {key value} $figures {
  puts $tsv "$key\t$value"
}
dict for {kind_master count} $by_master {
  lassign $kind_master kind master
  puts $tsv "cells_$kind\t$master\t$count"
}
dict for {inst pins} $macros {
  dict for {pin figures} $pins {
    lassign $figures early late depth slew
    puts $tsv [format "macro\t%s/%s\t%.2f\t%.2f\t%d" $inst $pin $early $late $depth]
  }
}
set levels {}
foreach sink $sinks {
  dict incr levels "[lindex $sink 1] [lindex $sink 2]"
}
foreach key [lsort [dict keys $levels]] {
  lassign $key group depth
  puts $tsv "level\t$group\t$depth\t[dict get $levels $key]"
}
close $tsv

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set rpt [open $out_dir/$name.rpt w]
puts $rpt "Clock tree of $clock_port, mode $mode, corner $corner (ps)"
puts $rpt ""
puts $rpt [format "%-28s %s" database $odb_file]
puts $rpt [format "%-28s %s" parasitics $spef_file]
puts $rpt [format "%-28s %s" constraints [join $sdc_files " "]]
puts $rpt ""
puts $rpt "Insertion delay from the port (early minimum, late maximum)"
puts $rpt [format "  %-26s %10.2f %10.2f" "port arrival" $port_early $port_late]
puts $rpt [format "  %-26s %10.2f %10.2f" "first tree cell" [tcl::mathfunc::min {*}$root_early] \
  [tcl::mathfunc::max {*}$root_late]]
puts $rpt [format "  %-26s %10.2f %10.2f" "registers ([dict size $registers])" $early_min $late_max]
puts $rpt [format "  %-26s %10.2f" "register mean" $register_mean]
puts $rpt [format "  %-26s %10.2f %10.2f" "SRAM pins ([llength $macro_early])" \
  [tcl::mathfunc::min {*}$macro_early] [tcl::mathfunc::max {*}$macro_late]]
puts $rpt ""
puts $rpt "Register skew"
puts $rpt [format "  %-26s %10.2f" "late arrivals" [expr {$late_max - $late_min}]]
puts $rpt [format "  %-26s %10.2f" "early arrivals" [expr {$early_max - $early_min}]]
puts $rpt [format "  %-26s %10.2f" "report_clock_skew setup" $setup_skew]
puts $rpt [format "  %-26s %10.2f" "report_clock_skew hold" $hold_skew]
puts $rpt ""
puts $rpt "SRAM clock pins"
puts $rpt [format "  %-62s %10s %10s %6s" pin early late level]
dict for {inst pins} $macros {
  dict for {pin figures} $pins {
    lassign $figures early late depth
    puts $rpt [format "  %-62s %10.2f %10.2f %6d" $inst/$pin $early $late $depth]
  }
}
puts $rpt ""
puts $rpt "Tree cells"
dict for {kind_master count} $by_master {
  puts $rpt [format "  %-8s %-28s %6d" {*}$kind_master $count]
}
puts $rpt [format "  %-37s %6d" "buffers" $buffer_count]
puts $rpt [format "  %-37s %6d" "clock gates" $gate_count]
puts $rpt ""
puts $rpt "Sinks by level (buffers and gates from the port)"
foreach key [lsort [dict keys $levels]] {
  puts $rpt [format "  %-10s %4d %8d" {*}$key [dict get $levels $key]]
}
puts $rpt ""
puts $rpt $setup_text
puts $rpt $hold_text
close $rpt

puts "clock report $name: registers [format %.2f $early_min] to [format %.2f $late_max] ps,\
  skew [format %.2f [expr {$late_max - $late_min}]] ps, $buffer_count buffers, $level_max levels"
