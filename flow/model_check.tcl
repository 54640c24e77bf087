# ============================================================================
# model_check.tcl : port timing of the routed design or its model
# ============================================================================

source flow/settings.tcl

set corner    $::env(CHECK_CORNER)
set side      $::env(CHECK_SIDE)
set check_dir $::env(CHECK_DIR)
if {![dict exists $view_liberty $corner]} {
  error "no libraries for corner $corner; corners are [dict keys $view_liberty]"
}

# ---------------------------------------------------------------------------
# Routed design or model
# ---------------------------------------------------------------------------

# The cell libraries are read on both sides, so that the constraints find
# the macros they derate
foreach lib [dict get $view_liberty $corner] {
  read_liberty $lib
}

if {$side eq "design"} {
  set model "none"
  read_db $build_dir/final.odb
  source $platform_layer_rc
  read_spef $view_dir/cbr_$corner.spef
} elseif {$side eq "model"} {
  set model $::env(CHECK_MODEL)
  read_liberty $model
  read_verilog $check_dir/cbr_shell_$corner.v
  link_design cbr_shell
} else {
  error "CHECK_SIDE is design or model, not $side"
}

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------

# The model carries no port budgets, and a budget against a reference pin
# brings reconvergence credit into the figures below. Every input counts
# from the clock edge at the port instead, as the model's own arcs do.
# The constraints of the grade under check: the view constraints by
# default, those of another grade from CHECK_SDC
if {[info exists ::env(CHECK_SDC)]} {
  set view_sdc $::env(CHECK_SDC)
}
set source_sdc [open $view_sdc]
set kept {}
set dropped 0
foreach line [split [read $source_sdc] "\n"] {
  if {[regexp {^\s*set_(input|output)_delay\s} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
close $source_sdc
if {$dropped == 0} {
  error "$view_sdc has no set_input_delay or set_output_delay line to take out"
}
set check_sdc $check_dir/cbr_check_$corner.sdc
set sdc_file [open $check_sdc w]
puts $sdc_file [join $kept "\n"]
close $sdc_file

set ::clock_tree_built 1
read_sdc $check_sdc
set_propagated_clock [all_clocks]

set clock  [get_clocks clk]
set period [get_property $clock period]
set inputs [all_inputs -no_clocks]
set_input_delay 0 -clock $clock $inputs

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

set figures_file [open $check_dir/${side}_$corner.txt w]
puts $figures_file "# corner $corner"
puts $figures_file "# side $side"
puts $figures_file "# model $model"
puts $figures_file "# period $period"

# An untimed port reads as INF or -INF
proc figure {value} {
  if {[string toupper $value] in {INF -INF}} {
    return none
  }
  if {![string is double -strict $value]} {
    error "unreadable timing value '$value'"
  }
  format %.3f $value
}

proc by_name {objects} {
  lsort -index 0 [lmap object $objects { list [get_full_name $object] $object }]
}

foreach entry [by_name $inputs] {
  lassign $entry port object
  foreach edge {rise fall} {
    set late  [figure [get_property $object slack_max_$edge]]
    set early [figure [get_property $object slack_min_$edge]]
    puts $figures_file "setup $port $edge [expr {$late eq "none" ? "none" : [format %.3f [expr {$period - $late}]]}]"
    puts $figures_file "hold $port $edge [expr {$early eq "none" ? "none" : [format %.3f [expr {-$early}]]}]"
  }
}

foreach entry [by_name [all_outputs]] {
  lassign $entry port object
  foreach edge {rise fall} {
    puts $figures_file "output_max $port $edge [figure [get_property $object arrival_max_$edge]]"
    puts $figures_file "output_min $port $edge [figure [get_property $object arrival_min_$edge]]"
  }
}

# Paths from inputs straight to outputs would also set output arrivals; the
# model has no such arcs, so any found is a miss of its own
set through [find_timing_paths -from $inputs -to [all_outputs] -unconstrained \
  -path_delay min_max -group_path_count 1]
if {[llength $through]} {
  error "[llength $through] paths run from inputs to outputs, which these figures don't separate"
}

# Earliest and latest clock arrival at the registers, macros' own tree inside
proc clock_latency {figures_file clock prefix} {
  with_output_to_variable latency {
    report_clock_latency -clocks $clock -include_internal_latency -digits 3
  }
  foreach {heading edge} {{rise -> rise} rise {fall -> fall} fall} {
    set at [string first $heading $latency]
    if {$at < 0 || ![regexp {\n\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*\n} \
          [string range $latency $at end] -> early late]} {
      error "no $heading latency in report_clock_latency:\n$latency"
    }
    puts $figures_file "${prefix}insertion_min clk $edge [format %.3f $early]"
    puts $figures_file "${prefix}insertion_max clk $edge [format %.3f $late]"
  }
}

clock_latency $figures_file $clock ""

# The routed design's tree once more without derates, to tell a model that
# leaves them out of its tree from one that is wrong
if {$side eq "design"} {
  unset_timing_derate
  clock_latency $figures_file $clock "plain_"
}

puts $figures_file "end"
close $figures_file
