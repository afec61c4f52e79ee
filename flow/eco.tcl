# =============================================================================
# eco.tcl
# Repair on the extracted wires of the routed database
# =============================================================================

source flow/load.tcl
source flow/$level/place.tcl
source flow/$level/clock.tcl
source flow/$level/route.tcl

# A round reads ECO_FROM and writes ECO_TO, 11_detail_route and 11_eco by
# default. Reports of a later round carry its name.
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "11_detail_route"}]
set eco_to   [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "11_eco"}]
set eco_name [expr {$eco_to eq "11_eco" ? "eco" : $eco_to}]

read_db $run_dir/$eco_from.odb
run_hook repair
set_routing_layers -signal $signal_layers -clock $clock_layers

set block   [ord::get_db_block]
set reports $run_dir/reports

# -----------------------------------------------------------------------------
# Extracted wires
# -----------------------------------------------------------------------------
# The platform has one set of extraction rules, so every corner reads the same
# file.
proc load_extracted {name} {
  global platform run_dir corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
  write_spef $run_dir/$name.spef
  foreach view $corners {
    read_spef -corner $view $run_dir/$name.spef
  }
}

proc findings {} {
  list \
    slew     [sta::max_slew_violation_count] \
    cap      [sta::max_capacitance_violation_count] \
    fanout   [sta::max_fanout_violation_count] \
    setup    [format %.1f [sta::worst_slack -max]] \
    hold     [format %.1f [sta::worst_slack -min]]
}

# The SDC picks the register of the mean clock arrival, from which the port
# budgets count, when it is read. The 1 GHz grade reads it on the extracted
# wires, as sign-off and the final stage do. Read before them, it took the
# mean of a tree without wires, and a 1 GHz top that the ECO left at +17.9 ps
# read -4.0 ps in the final stage.
if {$grade eq "1g"} {
  load_extracted $eco_from
  read_tree_constraints
} else {
  read_tree_constraints
  load_extracted $eco_from
}
set before [findings]
puts "eco: before [join $before { }]"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# The 1 GHz grade keeps the hold margin on the extracted wires too, since flat
# timing reads a few picoseconds worse than a level alone.
set hold_floor [expr {$grade eq "1g" ? $hold_margin : 0}]
set clean [expr {[dict get $before slew] == 0 && [dict get $before cap] == 0 \
  && [dict get $before fanout] == 0 && [dict get $before setup] >= 0 && [dict get $before hold] >= $hold_floor}]

if {$clean} {
  puts "eco: nothing to repair"
  set after   $before
  set changed 0
} else {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold  -hold_margin  $hold_margin

  # Only new and resized cells move, so the routing of the rest stays valid.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [lindex [dict get $masters $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  adopt_region_cells
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets on a new, resized or moved cell lose their wires and are routed again.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  set changed [dict size $touched]
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $changed nets routed again"

  global_route -end_incremental
  global_connect
  check_supplies
  detailed_route \
    -output_drc           $reports/${eco_name}_drc.rpt \
    -or_seed              $route_seed \
    -droute_time_limit    $route_time_limit \
    -top_routing_layer    $route_top_layer \
    -verbose              1
  check_placement -verbose

  load_extracted $eco_to
  set after [findings]
}

write_db $run_dir/$eco_to.odb

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
detailed_route -check_only -output_drc $reports/${eco_name}_check.rpt
set check   [open $reports/${eco_name}_check.rpt]
set markers [regexp -all -line {^\s*violation type} [read $check]]
close $check

set summary [open $reports/${eco_name}_summary.txt w]
puts $summary [format "%-16s %12s %12s" figure before after]
foreach key {slew cap fanout setup hold} {
  puts $summary [format "%-16s %12s %12s" $key [dict get $before $key] [dict get $after $key]]
}
puts $summary [format "%-16s %12s %12s" nets_rerouted "" $changed]
puts $summary [format "%-16s %12s %12s" router_markers "" $markers]
close $summary
