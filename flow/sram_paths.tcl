# ============================================================================
# sram_paths.tcl : worst slack of paths at the SRAM pins
# ============================================================================

source flow/settings.tcl

set corner [string tolower $::env(REPORT_CORNER)]
set mode   $::env(REPORT_MODE)
if {![dict exists $view_liberty $corner]} {
  error "no libraries for corner $corner; corners are [dict keys $view_liberty]"
}

set odb_file  $build_dir/final.odb
set spef_file $view_dir/cbr_$corner.spef
set sdc_files [list $view_dir/cbr_$mode.sdc]
if {[info exists ::env(REPORT_SDC)]} {
  set sdc_files $::env(REPORT_SDC)
}
foreach file [concat [list $odb_file $spef_file] $sdc_files] {
  if {![file isfile $file]} {
    error "SRAM paths: $file does not exist"
  }
}

set out_dir $report_dir/clock
if {[info exists ::env(REPORT_OUT)]} {
  set out_dir $::env(REPORT_OUT)
}
file mkdir $out_dir
set name    sram_${mode}_$corner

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

foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    error "SRAM paths: clock [get_name $clock] is not propagated"
  }
}

# ---------------------------------------------------------------------------
# SRAM pins
# ---------------------------------------------------------------------------

set macros {}
foreach master $platform_macros {
  lappend macros {*}[get_cells -quiet -filter "ref_name == $master" *]
}
if {[llength $macros] != 22} {
  error "SRAM paths: [llength $macros] SRAM instances found, 22 expected"
}

# Only pins on a net can carry a path; the clock pins are the tree's
set outputs {}
set inputs  {}
set macro_pins {}
foreach cell $macros {
  foreach pin [get_pins -of_objects $cell] {
    dict set macro_pins [get_full_name $pin] 1
    if {[get_net -quiet -of_objects $pin] eq "" || [get_property $pin is_clock]} {
      continue
    }
    switch [get_property $pin direction] {
      output { lappend outputs $pin }
      input  { lappend inputs $pin }
    }
  }
}
if {![llength $outputs] || ![llength $inputs]} {
  error "SRAM paths: [llength $outputs] connected outputs and [llength $inputs] inputs on the SRAMs"
}

# ---------------------------------------------------------------------------
# Worst paths
# ---------------------------------------------------------------------------

proc on_macro {pin_name} {
  dict exists $::macro_pins $pin_name
}

proc path_row {path} {
  list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [format %.2f [get_property $path slack]]
}

# Paths come a group at a time, so they are ordered by slack here
proc by_slack {paths} {
  set ranked [lmap path $paths {list [get_property $path slack] $path}]
  lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}
}

proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    error "SRAM paths: no $delay path [lrange $args 0 0]"
  }
  lindex [by_slack $paths] 0
}

# Paths elsewhere are the worst ones that neither start nor end on a macro
# pin; the search is bounded to keep the session short.
set search_count 2000
proc worst_elsewhere {delay} {
  foreach path [by_slack [find_timing_paths -path_delay $delay -group_path_count $::search_count -endpoint_path_count 1]] {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    if {![on_macro $start] && ![on_macro $end]} {
      return $path
    }
  }
  error "SRAM paths: every one of the $::search_count worst $delay paths touches an SRAM"
}

set rows {}
set details {}
foreach {kind delay} {setup max hold min} {
  set from_path [worst $delay -through $outputs]
  set to_path   [worst $delay -to $inputs]
  set rest_path [worst_elsewhere $delay]
  foreach {group path} [list from_sram $from_path to_sram $to_path elsewhere $rest_path] {
    lappend rows [concat [list $kind $group] [path_row $path]]
    sta::with_output_to_variable text {sta::report_path_end $path}
    lappend details "$kind $group" $text
  }
}

# ---------------------------------------------------------------------------
# Figures and report
# ---------------------------------------------------------------------------

set tsv [open $out_dir/$name.tsv w]
puts $tsv "corner\t$corner"
puts $tsv "mode\t$mode"
puts $tsv "sram_outputs\t[llength $outputs]"
puts $tsv "sram_inputs\t[llength $inputs]"
foreach row $rows {
  puts $tsv "path\t[join $row \t]"
}
close $tsv

set rpt [open $out_dir/$name.rpt w]
puts $rpt "Paths at the SRAM pins, mode $mode, corner $corner (ps)"
puts $rpt ""
puts $rpt [format "%-6s %-10s %9s  %s" check group slack "start -> end"]
foreach row $rows {
  lassign $row kind group start end slack
  puts $rpt [format "%-6s %-10s %9.2f  %s -> %s" $kind $group $slack $start $end]
}
foreach {title text} $details {
  puts $rpt ""
  puts $rpt "==== $title"
  puts $rpt $text
}
close $rpt

foreach row $rows {
  puts "SRAM paths $name: [lrange $row 0 1] [lindex $row 4] ps"
}
