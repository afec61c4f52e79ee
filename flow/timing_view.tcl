# =============================================================================
# timing_view.tcl
# Slice timing view of one corner
# =============================================================================

source flow/load.tcl

read_db $::env(FINAL_DIR)/src_slice.odb

# The platform has one set of extraction rules, so the typical view reads
# the parasitics written for SS. They are read ahead of the SDC, which picks
# the register of the mean clock arrival that the port budgets count from.
set view [string tolower $corner]
read_spef $::env(FINAL_DIR)/src_slice_[expr {$view eq "ff" ? "ff" : "ss"}].spef

# The routed slice is timed with its tree, so the port budgets count from the
# mean register arrival and the view carries the clock latency.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name src_slice_$view -cell_name src_slice \
  $::env(ABSTRACT_DIR)/src_slice_$view.lib

# The mean register arrival behind the clock pin, which the top's tree aims
# the slice clock pins by.
set insertion [open $::env(ABSTRACT_DIR)/src_slice_$view.insertion w]
puts $insertion [format %.1f [mean_clock_arrival clk $corner]]
close $insertion
