# =============================================================================
# floorplan.tcl
# Outline, rows, tracks, macros and pins
# =============================================================================

source flow/load.tcl

read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)

source flow/$level/floorplan.tcl

report_design_area
write_db $run_dir/1_floorplan.odb
