# =============================================================================
# report.tcl
# Timing summary of a stage at every loaded corner
# =============================================================================

proc report_stage {stage} {
  global run_dir corners
  set reports $run_dir/reports
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
  report_clock_skew -digits 1 > $reports/${stage}_skew.txt

  set summary [open $reports/${stage}_summary.txt w]
  foreach scene [sta::scenes] {
    foreach {label side} {wns max hold_wns min} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts $summary [format "%-4s %-9s %9.1f ps   tns %10.1f ps" [$scene name] $label $slack $total]
    }
  }
  close $summary
  report_macro_leads $stage
  report_design_area
}

# -----------------------------------------------------------------------------
# Macro clock leads
# -----------------------------------------------------------------------------
# Lead of each macro clock pin over the mean register arrival, at the first
# corner.
proc report_macro_leads {stage} {
  global run_dir corner clock_macros macro_clock_pins
  if {![info exists clock_macros]} return
  set register_mean [mean_clock_arrival clk $corner]
  set report [open $run_dir/reports/${stage}_macro_leads.txt w]
  puts $report [format "%-40s %-5s %9s %9s" macro pin arrival lead]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $clock_macros} continue
    foreach pin $macro_clock_pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set arrival [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
      puts $report [format "%-40s %-5s %6.1f ps %6.1f ps" [$inst getName] $pin $arrival \
        [expr {$register_mean - $arrival}]]
    }
  }
  puts $report [format "register mean %.1f ps at %s" $register_mean $corner]
  close $report
}
