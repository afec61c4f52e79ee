# =============================================================================
# abstract.tcl
# Slice abstract for the top's floorplan
# =============================================================================

source flow/load.tcl

read_db $run_dir/7_detail_place.odb
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/src_slice.lef
