# =============================================================================
# final.tcl
# Final database, DEF, netlist, parasitics and timing
# =============================================================================

source flow/load.tcl
source flow/$level/place.tcl
source flow/$level/clock.tcl

# The routed and filled layout, or a patch of it (FINAL_FROM)
if {[info exists ::env(FINAL_FROM)]} {
  read_db $run_dir/$::env(FINAL_FROM)
} else {
  read_db $run_dir/12_fill.odb
}
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

# The database and the DEF are written before the extraction, which drops
# the router's patches.
write_db  $final_dir/$level.odb
write_def $final_dir/$level.def

# Fill, decap, tap and end cap cells carry no logic and are left out of the
# netlist.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    lappend physical [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $final_dir/$level.v

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The platform has one set of extraction rules, so the SS and FF files hold
# the same parasitics and only their corner differs.
# Faults that the router left (shorts, opens) are reported and kept, so that
# a layout with markers still gets its parasitics and its timing.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $final_dir/${level}_ss.spef
file copy -force $final_dir/${level}_ss.spef $final_dir/${level}_ff.spef

# -----------------------------------------------------------------------------
# Timing on the extracted wires
# -----------------------------------------------------------------------------
# The parasitics come first, because the SDC picks the register of the mean
# clock arrival that the port budgets count from when it is read.
foreach view $corners {
  read_spef -corner $view $final_dir/${level}_[string tolower $view].spef
}
read_tree_constraints 0
source flow/report.tcl
report_stage final
