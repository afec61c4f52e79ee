# =============================================================================
# abstract.tcl
# Slice abstract for the top's floorplan
# =============================================================================

source flow/load.tcl
source flow/edge_shapes.tcl

read_db $::env(FINAL_DIR)/src_slice.odb
set abstract $::env(ABSTRACT_DIR)/src_slice

# Shapes are grown to merge rather than every used layer being blocked, so
# that M6 stays open between the slice's supply straps for the top's wires.
# Along the pin edge the exact M5 shapes replace the grown ones, which left
# slivers beside the pins that the top's wires broke end-of-line rules
# against.
write_abstract_lef $abstract.grown.lef
write_abstract_lef -bloat_factor 1 $abstract.exact.lef

write_edge_shapes $abstract.edge.txt
exec python3 flow/trim_abstract.py $abstract.grown.lef $abstract.exact.lef $abstract.edge.txt $abstract.lef >@ stdout
