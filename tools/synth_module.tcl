# ============================================================================
# synth_module.tcl : gatesyn synthesis of one module alone
# ============================================================================

# Arguments: output netlist, the module, then its RTL sources. The ECO plan
# reads the module's ports as the points where the change enters the layout.
set out_file [lindex $argv 0]
set top      [lindex $argv 1]
set sources  [lrange $argv 2 end]

source build/platform/platform.tcl

set_thread_count 4

read_liberty {*}[lsearch -all -inline $platform_liberty_slow *_LVT_*]

# The same bars and register rules as the synthesis of the level
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFLQ*
  DFFASRHQN*
  SDF*
  DHL*
  DLL*
  FAx1_*
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
link_design
synthesize -goal area
write_netlist -flat $out_file
