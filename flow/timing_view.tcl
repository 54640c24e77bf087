# ============================================================================
# timing_view.tcl : Liberty model and parasitics of one corner
# ============================================================================

source flow/settings.tcl

# A check of the views writes a model from another database into a folder
# of its own, on the thread count it is given
if {[info exists ::env(VIEW_THREADS)]} {
  set threads $::env(VIEW_THREADS)
}
set_thread_count $threads

set view_db $build_dir/final.odb
if {[info exists ::env(VIEW_DB)]} {
  set view_db $::env(VIEW_DB)
}
if {[info exists ::env(VIEW_OUT)]} {
  set view_dir $::env(VIEW_OUT)
}

set corner $::env(VIEW_CORNER)
if {![dict exists $view_liberty $corner]} {
  error "no libraries for corner $corner; corners are [dict keys $view_liberty]"
}

# One corner a session: with several loaded, the fast model would take the
# slow clock-to-output delays
foreach lib [dict get $view_liberty $corner] {
  read_liberty $lib
}
read_db $view_db
source $platform_layer_rc

extract_parasitics -ext_model_file $rc_rules {*}$extract_args
write_spef $view_dir/cbr_$corner.spef
read_spef $view_dir/cbr_$corner.spef

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name cbr_$corner $view_dir/cbr_$corner.lib
