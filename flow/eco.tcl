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
  if {[llength $corners] > 1} {
    foreach view $corners {
      read_spef -corner $view $run_dir/$name.spef
    }
  } else {
    read_spef $run_dir/$name.spef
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

# Cells as routed, so that those that the rounds below add, resize or move
# lose their wires
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# -----------------------------------------------------------------------------
# Partition clock pins on the extracted wires
# -----------------------------------------------------------------------------
# The tree stage aims each partition clock pin on placement estimates, which
# one routed 1 GHz top missed by 12 ps at the pins and 6 ps at its own
# registers, in opposite directions (run release_7). Here each pin's miss of the estimate is
# measured on the extracted wires, and the pin gets the size of its buffer,
# or a second buffer beside it, whose estimate plus that miss lies closest to
# the aim. Both buffers stay beside the pin, so the miss carries over.
proc middle_arrival {name view} {
  with_output_to_variable text [list report_arrival -scene $view -digits 6 [get_pins $name]]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no rising clock arrival at $name for $view"
  }
  expr {($early + $late) / 2}
}

proc partition_miss {pin targets errors} {
  set miss 0.0
  dict for {view target} $targets {
    set arrival [expr {[middle_arrival $pin $view] + [dict get $errors $view]}]
    set miss [expr {max($miss, abs($arrival - $target))}]
  }
  return $miss
}

set aimed       0
set incremental 0
if {[info exists partition_aim_routed] && $partition_aim_routed && $eco_to eq "11_eco"} {
  global_route -start_incremental
  set incremental 1
  set targets {}
  foreach view $partition_corners {
    set insertion_file [open $::env(ABSTRACT_DIR)/${partition_masters}_[string tolower $view].insertion]
    set insertion [string trim [read $insertion_file]]
    close $insertion_file
    set register_mean [mean_clock_arrival clk $view]
    dict set targets $view [expr {$register_mean + $partition_offset - $insertion}]
    puts [format "eco: %s register mean %.1f ps, partition pin target %.1f ps" $view $register_mean \
      [dict get $targets $view]]
  }

  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partition_masters} continue
    set pin     "[$inst getName]/$partition_clock_pin"
    set iterm   [$inst findITerm $partition_clock_pin]
    set net     [$iterm getNet]
    set buffer  ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set buffer [$other getInst]
      }
    }
    set extracted {}
    foreach view $partition_corners {
      dict set extracted $view [middle_arrival $pin $view]
    }
    lappend partitions [list $inst $pin $iterm $net $buffer $extracted]
  }

  estimate_parasitics -placement
  foreach entry $partitions {
    lassign $entry inst pin iterm net buffer extracted
    set errors {}
    foreach view $partition_corners {
      dict set errors $view [expr {[dict get $extracted $view] - [middle_arrival $pin $view]}]
    }
    set original [[$buffer getMaster] getName]
    set best [list [partition_miss $pin $targets $errors] size $original]
    set before_miss [lindex $best 0]

    foreach size $partition_buffer_sizes {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set miss [partition_miss $pin $targets $errors]
      if {$miss < [lindex $best 0]} {
        set best [list $miss size $size]
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $original]

    # The second buffer drives the pin from beside it.
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set name  "clkaim_[$inst getName]_$partition_clock_pin"
    set extra [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $partition_buffer_sizes 0]] $name]
    $extra setLocation $x $y
    $extra setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    $iterm disconnect
    [$extra findITerm A] connect $net
    [$extra findITerm Y] connect $output
    $iterm connect $output
    global_connect
    foreach size $partition_buffer_sizes {
      $extra swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set miss [partition_miss $pin $targets $errors]
      if {$miss < [lindex $best 0]} {
        set best [list $miss extra $size]
      }
    }

    lassign $best miss kind size
    if {$kind eq "extra"} {
      $extra swapMaster [[ord::get_db] findMaster $size]
    } else {
      $iterm disconnect
      odb::dbInst_destroy $extra
      odb::dbNet_destroy $output
      $iterm connect $net
      $buffer swapMaster [[ord::get_db] findMaster $size]
    }
    if {$kind eq "extra" || $size ne $original} {
      incr aimed
    }
    puts [format "eco: %s miss %.1f ps, now %.1f ps with %s %s" $pin $before_miss $miss \
      [expr {$kind eq "extra" ? "a second buffer" : "its buffer"}] $size]
  }

  # Back to the extracted wires, which the changed nets keep only in part
  estimate_parasitics -placement
  foreach view $corners {
    read_spef -corner $view $run_dir/$eco_from.spef
  }
}

set before [findings]
puts "eco: before [join $before { }]"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# The 1 GHz grade keeps the hold margin on the extracted wires too, since flat
# timing reads a few picoseconds worse than a level alone. Its second round
# keeps the setup margin as well, and times the slow corner alone (make sets
# CORNERS): with both corners loaded, the register that the port budgets count
# from is the one nearest the mean at both, and a session of the slow corner
# alone, as flat timing runs, picks another with less of its clock path in
# common with the result registers. One 1 GHz slice that ended its rounds at
# +3.1 ps read -4.6 ps flat at SS on an output path (run release_6).
set hold_floor  [expr {$grade eq "1g" ? $hold_margin : 0}]
set setup_floor [expr {$grade eq "1g" ? $setup_margin : 0}]
set clean [expr {$aimed == 0 && [dict get $before slew] == 0 && [dict get $before cap] == 0 \
  && [dict get $before fanout] == 0 && [dict get $before setup] >= $setup_floor \
  && [dict get $before hold] >= $hold_floor}]

if {$clean} {
  puts "eco: nothing to repair"
  if {$incremental} {
    global_route -end_incremental
  }
  set after   $before
  set changed 0
} else {
  if {!$incremental} {
    global_route -start_incremental
  }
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
