# =============================================================================
# global_place.tcl
# Timing-driven global placement
# =============================================================================

source flow/load.tcl
source flow/$level/place.tcl

read_db $run_dir/4_scan_swap.odb
read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement \
  -timing_driven \
  -routability_driven \
  -density     $place_density \
  -random_seed $place_seed

global_connect
check_supplies

write_db $run_dir/5_global_place.odb
