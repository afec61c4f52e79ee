# =============================================================================
# abstract.tcl
# Slice abstract for the top's floorplan
# =============================================================================

source flow/load.tcl

read_db $::env(FINAL_DIR)/src_slice.odb
# Shapes are grown to merge rather than every used layer being blocked, so
# that M6 stays open between the slice's supply straps for the top's wires.
write_abstract_lef $::env(ABSTRACT_DIR)/src_slice.lef
