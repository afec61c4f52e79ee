# =============================================================================
# power.tcl
# Supply connections and the power grid
# =============================================================================

source flow/load.tcl

read_db $run_dir/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/$level/power.tcl

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $run_dir/2_power.odb
