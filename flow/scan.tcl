# ============================================================================
# scan.tcl : plain flops swapped for scan flops
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

read_db $build_dir/pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set enable_term [$block findBTerm $scan_enable_port]
if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
  error "scan enable port $scan_enable_port is missing or unconnected"
}
set enable_net [$enable_term getNet]

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------

# The scan flops have two more pins than the plain ones, so each flop is
# made anew under its own name with the same connections.
set swapped  0
set excluded {}
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_swap $plain]} {
    continue
  }
  set name [$inst getName]
  if {[regexp -- $scan_exclude $name]} {
    lappend excluded $name
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $plain]] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}

global_connect

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

if {[llength $excluded] != $scan_exclude_count} {
  error "expected $scan_exclude_count flops left unscanned, found [llength $excluded]: $excluded"
}

set plain_left {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && [$inst getName] ni $excluded} {
    lappend plain_left [$inst getName]
  }
}
if {[llength $plain_left]} {
  error "[llength $plain_left] flops have no scan twin, such as [lindex $plain_left 0]"
}

set report [open $report_dir/scan_swap.txt w]
puts $report [format "scan_flops        %d" $swapped]
puts $report [format "unscanned_flops   %d" [llength $excluded]]
foreach name $excluded {
  puts $report [format "unscanned         %s" $name]
}
puts $report "chains            not stitched"
close $report

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------

write_db  $build_dir/scan.odb
write_def $build_dir/scan.def
