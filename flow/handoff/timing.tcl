# =============================================================================
# timing.tcl
# Hand-off timing view of one mode and corner
# =============================================================================

source flow/load.tcl

read_db $::env(FINAL_DIR)/$level.odb

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------
# The SDC comes without set_driving_cell, so that no port driver is counted
# into the arcs. The budgets follow the tree, so clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The platform has one set of extraction rules, so the typical view reads the
# parasitics written for SS.
set view [string tolower $corner]
read_spef $::env(FINAL_DIR)/${level}_[expr {$view eq "ff" ? "ff" : "ss"}].spef

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------
set mode    $::env(MODE)
set library ${level}_${mode}_$view
set resets  $::env(HELD_RESETS)

# The router times the inputs of a gate that carry one signal as switching
# together, and a reset held at 1 changes which inputs those are. Where the
# model writer reads a reset otherwise than flat timing does, a second model is
# written with it held, and the checks of the data inputs take its tables by
# the rule that handoff.mk names. Clocks, resets and outputs keep the arcs of
# the first model.
if {[llength $resets] == 0} {
  write_timing_model -library_name $library -cell_name $level $::env(VIEW_LIB)
} else {
  set held [get_ports -quiet $resets]
  if {[llength $held] != [llength $resets]} {
    error "$level lacks one of the resets $resets"
  }
  write_timing_model -library_name $library -cell_name $level $::env(VIEW_LIB).free
  set_case_analysis 1 $held
  write_timing_model -library_name $library -cell_name $level $::env(VIEW_LIB).held
  unset_case_analysis $held

  exec python3 flow/handoff/held_checks.py --free $::env(VIEW_LIB).free --held $::env(VIEW_LIB).held \
    {*}[concat {*}[lmap name $resets {list --reset $name}]] --rule $::env(HELD_RULE) \
    --out $::env(VIEW_LIB) >@ stdout
  file delete $::env(VIEW_LIB).free $::env(VIEW_LIB).held
}

# -----------------------------------------------------------------------------
# Clock arrivals
# -----------------------------------------------------------------------------
# Late arrival of the rising edge at each register clock pin, and at each
# macro and slice clock pin apart, from the clock port.
set report [open $::env(HANDOFF_DIR)/${level}_clocks_${mode}_$view.txt w]
puts $report [format "%-6s %-30s %8s %9s %9s %9s %9s" clock group pins min mean max spread]
foreach clock [all_clocks] {
  set groups {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    if {[get_property $cell is_macro]} {
      set group "[get_property $cell ref_name] [get_property $pin lib_pin_name]"
    } else {
      set group registers
    }
    dict lappend groups $group $arrival
  }
  dict for {group arrivals} $groups {
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $report [format "%-6s %-30s %8d %6.1f ps %6.1f ps %6.1f ps %6.1f ps" [get_name $clock] $group \
      [llength $arrivals] $low $mean $high [expr {$high - $low}]]
  }
}

# The port budgets count from the mean of early and late arrival at the
# registers, which the sign-off helper of the SDC gives.
foreach clock [all_clocks] {
  puts $report [format "%-6s %-30s %8s %9s %6.1f ps" [get_name $clock] "budget reference" "" "" \
    [mean_clock_arrival [get_name $clock]]]
}
close $report
