# =============================================================================
# abstract.tcl
# Hand-off abstract LEF of one level
# =============================================================================

source flow/load.tcl
source flow/edge_shapes.tcl

read_db $::env(FINAL_DIR)/$level.odb

# Shapes are grown until they merge, as for the slice's own abstract, so that
# the top keeps the layers open between the supply straps of the level. The
# slice's pin edge takes its exact M5 shapes, as in the flow's abstract.
set abstract $::env(HANDOFF_DIR)/$level
if {$level eq "src_slice"} {
  write_abstract_lef $abstract.grown.lef
  write_abstract_lef -bloat_factor 1 $abstract.exact.lef
  write_edge_shapes $abstract.edge.txt
  exec python3 flow/trim_abstract.py $abstract.grown.lef $abstract.exact.lef $abstract.edge.txt $abstract.lef >@ stdout
} else {
  write_abstract_lef $abstract.lef
}
