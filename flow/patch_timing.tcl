# =============================================================================
# patch_timing.tcl
# Slack at the registers that a patch changes
# =============================================================================

# Setup at SS and hold at FF on the extracted wires, at the D pins of the
# registers whose next state the patch changes and through the nets that
# carry the changed term (column 1 of patch_paths in the base, 2 after).
proc patched_timing {name column} {
  global platform run_dir corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
  write_spef $run_dir/$name.spef
  foreach view $corners {
    read_spef -corner $view $run_dir/$name.spef
  }
  if {![info exists ::constraints_read]} {
    read_tree_constraints 0
    set ::constraints_read 1
  }
  set result {}
  foreach register $::patch_registers {
    set pin [get_pins "[string map {[ \\[ ] \\]} $register]/D"]
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner SS] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner FF] 0] slack]
    lappend result $register [format "%.1f %.1f" $setup $hold]
    report_checks -to $pin -path_delay max -corner SS -fields {cap slew} -digits 1
  }
  foreach {path base patched} $::patch_paths {
    set net [get_nets [expr {$column == 1 ? $base : $patched}]]
    set setup [get_property [lindex [find_timing_paths -through $net -path_delay max -corner SS] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -through $net -path_delay min -corner FF] 0] slack]
    lappend result $path [format "%.1f %.1f" $setup $hold]
    report_checks -through $net -path_delay max -corner SS -fields {cap slew} -digits 1
  }
  lappend result worst [format "%.1f %.1f" [sta::worst_slack -max] [sta::worst_slack -min]]
  return $result
}

