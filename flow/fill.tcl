# =============================================================================
# fill.tcl
# Filler and decap cells in every free site
# =============================================================================

source flow/load.tcl
source flow/$level/route.tcl

# The last round of the ECO (FILL_FROM)
read_db $run_dir/$::env(FILL_FROM).odb

# The obstructions that kept the 1 GHz top's routes off the slices' hidden pin
# wires (floorplan.tcl) have done their work once the routing is final. Left in
# the database, they would stand against the end of every wire that lands on a
# slice pin in the sign-off's routing rules.
if {$grade eq "1g" && $level eq "src_top"} {
  set block [ord::get_db_block]
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M5"} continue
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "src_slice"} continue
      set slice [$inst getBBox]
      if {[$box xMin] >= [$slice xMin] && [$box xMax] <= [$slice xMax]
          && [$box yMin] >= [$slice yMin] && [$box yMax] <= [$slice yMax]} {
        odb::dbObstruction_destroy $obstruction
        incr removed
        break
      }
    }
  }
  puts "slice pin wire obstructions removed: $removed"
}

filler_placement -prefix FILLER_ $fill_cells
global_connect
check_supplies
check_placement -verbose

write_db $run_dir/12_fill.odb
