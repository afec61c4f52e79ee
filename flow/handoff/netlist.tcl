# =============================================================================
# netlist.tcl
# Hand-off netlists and constraints of one level
# =============================================================================

source flow/load.tcl

read_db $::env(FINAL_DIR)/$level.odb
set out $::env(HANDOFF_DIR)

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
# The logic netlist leaves out fill, decap, tap and end cap cells, as the
# routed netlist of the flow does. The netlist with supplies keeps every cell
# for layout against schematic.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    lappend physical [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out/$level.v
write_verilog -include_pwr_gnd $out/${level}_pg.v
