# =============================================================================
# abstract.tcl
# Hand-off abstract LEF of one level
# =============================================================================

source flow/load.tcl

read_db $::env(FINAL_DIR)/$level.odb

# Shapes are grown until they merge, as for the slice's own abstract, so that
# the top keeps the layers open between the supply straps of the level. The
# slice's pin edge takes its exact M5 shapes, as in the flow's abstract.
set abstract $::env(HANDOFF_DIR)/$level
if {$level eq "src_slice"} {
  write_abstract_lef $abstract.grown.lef
  write_abstract_lef -bloat_factor 1 $abstract.exact.lef
  exec python3 flow/trim_abstract.py $abstract.grown.lef $abstract.exact.lef $abstract.lef >@ stdout
} else {
  write_abstract_lef $abstract.lef
}
