# =============================================================================
# scan_stitch.tcl
# Scan chains stitched by placed location
# =============================================================================

source flow/load.tcl
source flow/$level/scan.tcl

read_db $run_dir/5_1_spares.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Clock of every scan flip-flop
# -----------------------------------------------------------------------------
# Walks from a clock pin back through gates and buffers to the clock port.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst  [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set input [lindex $inputs 0]
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set flops_of [dict create]
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan flip-flop [$inst getName] has no clock port behind it"
  }
  dict lappend flops_of $clock $inst
  dict set clock_of [$inst getName] $clock
}

# Buffers and inverters that placement repair put on a net are looked through.
proc repeater {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

# Clocks of the flops in the fan-in of a net, a few gates deep.
proc source_clocks {net} {
  global clock_of
  set clocks  {}
  set pending [list $net]
  for {set depth 0} {$depth < 4 && [llength $pending] > 0} {incr depth} {
    set next {}
    foreach net $pending {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[dict exists $clock_of [$driver getName]]} {
          lappend clocks [dict get $clock_of [$driver getName]]
        } elseif {![[$driver getMaster] isSequential]} {
          foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set pending $next
  }
  lsort -unique $clocks
}

# No chain may end on the first stage of a synchroniser, a flop that takes
# data from a flop of another clock, because the scan output would then carry
# an unsynchronised crossing. Nor on a flop that drives an output port, whose
# budget the long wire to scan_out would spend.
proc poor_end {inst} {
  global clock_of
  set own [dict get $clock_of [$inst getName]]
  foreach clock [source_clocks [[$inst findITerm D] getNet]] {
    if {$clock ne $own} {
      return 1
    }
  }
  set pending [list [[$inst findITerm QN] getNet]]
  for {set step 0} {$step < 8 && [llength $pending] > 0} {incr step} {
    set next {}
    foreach net $pending {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [repeater [$iterm getInst]]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set pending $next
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------
# A shift link between flops behind different clock gates crosses two tree
# branches, and its skew at FF takes a hold buffer on most such links. The
# order therefore keeps each gate's flops together: the gates are visited
# along a serpentine of horizontal bands by the centre of their flops, and
# each gate's flops are chained nearest first from where the last gate
# ended. The order is then cut into equal runs, one chain each.
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* [[$driver getMaster] getName]] || [llength $inputs] != 1} {
      return [$driver getName]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc nearest_first {flops from} {
  set ordered {}
  set here $from
  while {[llength $flops] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach inst $flops {
      set gap [distance $here [centre $inst]]
      if {$best_distance eq "" || $gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    set inst [lindex $flops $best]
    lappend ordered $inst
    set here [centre $inst]
    set flops [lreplace $flops $best $best]
  }
  return $ordered
}

set band [expr {round($scan_band * $dbu)}]
set report [open $run_dir/reports/scan_chains.txt w]
puts $report [format "%-6s %-6s %7s %6s  %-40s %-40s" chain clock length gates first last]

dict for {clock chain_ports} $scan_chains {
  if {![dict exists $flops_of $clock]} {
    error "no scan flip-flops on clock $clock"
  }

  # flops by clock gate
  set group_of [dict create]
  foreach inst [dict get $flops_of $clock] {
    set gate [clock_gate $inst]
    if {$gate eq ""} {
      error "scan flip-flop [$inst getName] has no clock gate or port above it"
    }
    dict lappend group_of $gate $inst
  }

  # gates along the serpentine
  set keyed {}
  dict for {gate members} $group_of {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [centre $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $gate]
  }
  # lsort is stable, so the second sort keeps each band in x order
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]

  set ordered {}
  set here ""
  foreach item $keyed {
    set members [dict get $group_of [lindex $item 2]]
    if {$here eq ""} {
      set here [centre [lindex $members 0]]
    }
    set run [nearest_first $members $here]
    set ordered [concat $ordered $run]
    set here [centre [lindex $run end]]
  }

  set count  [llength $chain_ports]
  set total  [llength $ordered]
  for {set k 0} {$k < $count} {incr k} {
    set port  [lindex $chain_ports $k]
    set first [expr {$k * $total / $count}]
    set last  [expr {($k + 1) * $total / $count - 1}]
    set chain [lrange $ordered $first $last]

    set scan_in  [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan port $port is missing"
    }

    # start next to scan_in
    set in_at [port_centre $scan_in]
    if {[distance $in_at [centre [lindex $chain end]]] < [distance $in_at [centre [lindex $chain 0]]]} {
      set chain [lreverse $chain]
    }

    # In the 1 GHz grade, start on the flop nearest scan_in. A partition's
    # path from scan_in to its first flop enters its functional timing view,
    # and the top's scan inputs reach it within the port budget only if that
    # flop stands near the pin.
    if {$grade eq "1g"} {
      set nearest [lsort -integer -index 1 [lmap inst $chain {list $inst [distance $in_at [centre $inst]]}]]
      set first [lindex $nearest 0 0]
      set index [lsearch -exact $chain $first]
      set chain [concat [list $first] [lreplace $chain $index $index]]
    }

    # End on the flop nearest scan_out. Its path to the pin is timed in the
    # functional mode too, against the port's output budget, while the one
    # long hop that the move adds is only shifted at 100 MHz.
    set out_at [port_centre $scan_out]
    set nearest [lsort -integer -index 1 [lmap inst $chain {list $inst [distance $out_at [centre $inst]]}]]
    set last ""
    foreach item $nearest {
      if {![poor_end [lindex $item 0]] && ($grade ne "1g" || [lindex $item 0] ne [lindex $chain 0])} {
        set last [lindex $item 0]
        break
      }
    }
    if {$last eq ""} {
      error "chain $port has no flop to end on"
    }
    set index [lsearch -exact $chain $last]
    set chain [concat [lreplace $chain $index $index] [list $last]]

    # scan_in to the first flop
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$port\]"]
      $scan_in connect $net
    }
    [[lindex $chain 0] findITerm SI] connect $net

    # each flop to the next
    set previous [lindex $chain 0]
    foreach inst [lrange $chain 1 end] {
      set output [$previous findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_net_[$previous getId]"]
        $output connect $net
      }
      [$inst findITerm SI] connect $net
      set previous $inst
    }

    # last flop to scan_out, in place of the constant that synthesis left
    set output [$previous findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_net_[$previous getId]"]
      $output connect $net
    }
    set load $scan_out
    set port_net [$scan_out getNet]
    while 1 {
      set driver ""
      foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        error "scan_out\[$port\] has no driver to replace"
      }
      set driver_inst [$driver getInst]
      set master [[$driver_inst getMaster] getName]
      if {[string match TIELO* $master] || [string match TIEHI* $master]} {
        break
      }
      set input [$driver_inst findITerm A]
      if {![string match BUF* $master] || $input eq "NULL"} {
        error "scan_out\[$port\] is driven by $master, not by a constant"
      }
      set load $input
      set port_net [$input getNet]
    }
    $load disconnect
    $load connect $net
    if {[llength [$port_net getITerms]] == 1 && [llength [$port_net getBTerms]] == 0} {
      odb::dbInst_destroy $driver_inst
      odb::dbNet_destroy $port_net
    }

    set gates [llength [lsort -unique [lmap inst $chain {clock_gate $inst}]]]
    puts $report [format "%-6s %-6s %7d %6d  %-40s %-40s" $port $clock [llength $chain] $gates \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
}
close $report

write_db $run_dir/6_scan_stitch.odb
