# =============================================================================
# repair_timing.tcl
# Setup and hold repair on the built tree
# =============================================================================

source flow/load.tcl
source flow/$level/place.tcl
source flow/$level/clock.tcl

read_db $run_dir/8_cts.odb
run_hook repair

read_tree_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# Every port that switches gets a buffer of its own. buffer_ports leaves out
# the ports under case analysis, so scan_mode is buffered by hand.
buffer_ports -inputs -outputs
foreach port $case_ports {
  set net [get_nets -of_objects [get_ports $port]]
  insert_buffer -buffer_cell $port_buffer -net $net -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin

# Setup repair takes buffers out and sizes drivers down, and hold buffers land
# at the far ends of long wires, so slew and load are repaired once more.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
adopt_region_cells
detailed_placement
check_placement -verbose
global_connect
check_supplies

write_db $run_dir/9_repair_timing.odb

# -----------------------------------------------------------------------------
# Timing, wires estimated from the placement
# -----------------------------------------------------------------------------
estimate_parasitics -placement
source flow/report.tcl
report_stage repair
