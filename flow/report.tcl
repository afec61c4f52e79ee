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
  report_design_area
}
