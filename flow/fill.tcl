# =============================================================================
# fill.tcl
# Filler and decap cells in every free site
# =============================================================================

source flow/load.tcl
source flow/$level/route.tcl

# The last round of the ECO (FILL_FROM)
read_db $run_dir/$::env(FILL_FROM).odb

filler_placement -prefix FILLER_ $fill_cells
global_connect
check_supplies
check_placement -verbose

write_db $run_dir/12_fill.odb
