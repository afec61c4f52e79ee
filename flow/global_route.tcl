# =============================================================================
# global_route.tcl
# Global route, with repair on the routed estimates
# =============================================================================

source flow/load.tcl
source flow/$level/place.tcl
source flow/$level/clock.tcl
source flow/$level/route.tcl

read_db $run_dir/9_repair_timing.odb
read_tree_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_wire_rc -clock -layer M5

set reports $run_dir/reports
global_route \
  -congestion_iterations   100 \
  -congestion_report_file  $reports/congestion.rpt \
  -critical_nets_percentage 10

# -----------------------------------------------------------------------------
# Repair on the routed estimates
# -----------------------------------------------------------------------------
# Setup reads worse here than on the placement. Hold and slew are repaired on
# these wires too, and the routes follow the changes incrementally.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin

# Setup repair takes buffers out and sizes drivers down, and hold buffers land
# at the far ends of long wires, so slew and load are repaired once more.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
adopt_region_cells
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
check_supplies

write_db $run_dir/10_global_route.odb

estimate_parasitics -global_routing
source flow/report.tcl
report_stage groute
