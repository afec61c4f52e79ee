# =============================================================================
# detail_place.tcl
# Electrical repair, legal placement and the placed timing
# =============================================================================

source flow/load.tcl
source flow/$level/place.tcl

read_db $run_dir/6_scan_stitch.odb
read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Repair and legalisation
# -----------------------------------------------------------------------------
# repair_design also gives scan_en and the chain wires their buffers.
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

write_db      $run_dir/7_detail_place.odb
write_def     $run_dir/7_detail_place.def
write_verilog $run_dir/7_detail_place.v

# -----------------------------------------------------------------------------
# Timing at the slow corner, wires estimated from the placement
# -----------------------------------------------------------------------------
estimate_parasitics -placement
set reports $run_dir/reports
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

set summary [open $reports/place_summary.txt w]
puts $summary [format "%-28s %s" corner $corner]
puts $summary [format "%-28s %.1f ps" wns [sta::worst_slack -max]]
puts $summary [format "%-28s %.1f ps" tns [sta::total_negative_slack -max]]
puts $summary [format "%-28s %.1f ps" hold_wns [sta::worst_slack -min]]
close $summary
report_design_area
