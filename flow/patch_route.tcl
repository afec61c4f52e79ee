# =============================================================================
# patch_route.tcl
# Routing of a patch's nets around held wiring
# =============================================================================

source flow/load.tcl
source flow/$level/place.tcl
source flow/$level/route.tcl

# Every net but the patch's own stands as special wiring in this copy, so the
# router routes the patch's nets and cannot move any other wire.
read_def $run_dir/13_patch_scratch.def
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

set reports $run_dir/reports
global_route \
  -congestion_iterations   100 \
  -congestion_report_file  $reports/patch_congestion.rpt

detailed_route \
  -output_drc           $reports/patch_drc.rpt \
  -or_seed              $route_seed \
  -droute_time_limit    $route_time_limit \
  -top_routing_layer    $route_top_layer \
  -verbose              1

write_def $run_dir/13_patch_route.def
