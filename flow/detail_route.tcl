# =============================================================================
# detail_route.tcl
# Detailed route and the router's own check
# =============================================================================

source flow/load.tcl
source flow/$level/place.tcl
source flow/$level/route.tcl

read_db $run_dir/10_global_route.odb
read_tree_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $run_dir/reports
detailed_route \
  -output_drc           $reports/route_drc.rpt \
  -or_seed              $route_seed \
  -droute_time_limit    $route_time_limit \
  -top_routing_layer    $route_top_layer \
  -verbose              1

# A further call goes on from the wires of the first and often clears the
# last markers, which the first leaves once their count no longer falls.
detailed_route -check_only -output_drc $reports/route_check.rpt
set check [open $reports/route_check.rpt]
set left  [regexp -all -line {^\s*violation type} [read $check]]
close $check
if {$left > 0} {
  puts "detail route: $left markers left, routing again"
  detailed_route \
    -output_drc           $reports/route_drc.rpt \
    -or_seed              [expr {$route_seed + 1}] \
    -droute_time_limit    $route_time_limit \
    -top_routing_layer    $route_top_layer \
    -verbose              1
}

write_db $run_dir/11_detail_route.odb

# -----------------------------------------------------------------------------
# Markers and wiring
# -----------------------------------------------------------------------------
detailed_route -check_only -output_drc $reports/route_check.rpt
set check   [open $reports/route_check.rpt]
set markers [regexp -all -line {^\s*violation type} [read $check]]
close $check
set faults  [check_wiring]
set summary [open $reports/route_summary.txt w]
puts $summary [format "%-24s %s" router_markers $markers]
puts $summary [format "%-24s %s" wiring_faults  $faults]
close $summary
