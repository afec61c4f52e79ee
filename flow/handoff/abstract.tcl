# =============================================================================
# abstract.tcl
# Hand-off abstract LEF of one level
# =============================================================================

source flow/load.tcl

read_db $::env(FINAL_DIR)/$level.odb

# Shapes are grown until they merge, as for the slice's own abstract, so that
# the top keeps the layers open between the supply straps of the level.
write_abstract_lef $::env(HANDOFF_DIR)/$level.lef
