# =============================================================================
# timing_view.tcl
# Slice timing view of one corner
# =============================================================================

source flow/load.tcl
source flow/$level/place.tcl

read_db $run_dir/7_detail_place.odb
read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set view [string tolower $corner]
write_timing_model -library_name src_slice_$view -cell_name src_slice \
  $::env(ABSTRACT_DIR)/src_slice_$view.lib
