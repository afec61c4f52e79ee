# =============================================================================
# abstract.tcl
# Slice abstract for the top's floorplan
# =============================================================================

source flow/load.tcl

read_db $::env(FINAL_DIR)/src_slice.odb
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/src_slice.lef
