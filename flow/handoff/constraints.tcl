# =============================================================================
# constraints.tcl
# Hand-off constraints of one level and mode
# =============================================================================

source flow/load.tcl

read_db $::env(FINAL_DIR)/$level.odb

set mode   $::env(MODE)
set source constraints/$level$::env(GRADE_SUFFIX).$mode.sdc

# -----------------------------------------------------------------------------
# Mean clock arrival
# -----------------------------------------------------------------------------
# The port budgets count from the register pin whose arrival stands for the
# mean of its clock, which the sign-off helper finds behind the tree at SS.
set ::clock_tree_built 1
read_sdc $source
set_propagated_clock [all_clocks]

set references {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set found [at_mean_arrival $name]
  if {[llength $found] != 4} {
    error "no register pin stands for the mean arrival of $name"
  }
  dict set references $name [get_full_name [lindex $found 3]]
}

# -----------------------------------------------------------------------------
# Constraints without the helper
# -----------------------------------------------------------------------------
# The committed file is copied with each helper call replaced by the pin that
# it gave, so that the view reads in any timer.
set input [open $source]
set text [read $input]
close $input

set lines {}
set replaced 0
foreach line [split $text \n] {
  if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
    continue
  }
  while {[regexp {\[at_mean_arrival\s+(\w+)\]} $line call name]} {
    if {![dict exists $references $name]} {
      error "$source asks for the mean arrival of $name, which is no clock"
    }
    set pin [dict get $references $name]
    set line [string map [list $call "\[list -clock $name -reference_pin \[get_pins {$pin}\]\]"] $line]
    incr replaced
  }
  lappend lines $line
}
if {$replaced == 0} {
  error "$source has no mean arrival to resolve"
}

set output [open $::env(HANDOFF_DIR)/${level}_$mode.sdc w]
puts $output "# Written by flow/handoff/constraints.tcl from $source, with the mean"
puts $output "# clock arrival of the routed layout at SS resolved to a register pin."
puts -nonewline $output [join $lines \n]
close $output
