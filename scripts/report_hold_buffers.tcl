# =============================================================================
# report_hold_buffers.tcl
# Hold buffers of one layout stage, by class
# =============================================================================

set level  $::env(LEVEL)
set design $::env(DESIGN)
set out    $::env(OUT)
set vcd    [expr {[info exists ::env(VCD)] ? $::env(VCD) : ""}]
set corner TT

set platform $::env(FLOW_HOME)/platforms/asap7

# -----------------------------------------------------------------------------
# Views and layout
# -----------------------------------------------------------------------------
source flow/lef.tcl
foreach flavour {RVT LVT SLVT} {
  foreach {group release} {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
if {$level eq "src_top"} {
  read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
  read_liberty $::env(ABSTRACT_DIR)/src_slice_tt.lib
}

if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_def $design
}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Netlist walks
# -----------------------------------------------------------------------------
# Hold repair names its buffers holdN. Other single-stage cells (repair and
# tree buffers, inverters) are looked through on the way to a load.
proc hold_buffer {inst} {
  regexp {^hold\d+$} [$inst getName]
}

proc single_stage {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {incr inputs}
    if {[$iterm isOutputSignal]} {incr outputs}
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Loads at the end of a net's repeater tree, as {kind name} pairs.
proc end_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[single_stage $inst]} {
        lappend pending [output_net $inst]
      } elseif {[[$inst getMaster] isBlock]} {
        lappend loads [list [expr {[string match fake* [[$inst getMaster] getName]] ? "sram" : "block"}] \
          [$inst getName]]
      } else {
        lappend loads [list [[$iterm getMTerm] getName] [$inst getName]]
      }
    }
  }
  return $loads
}

# Driver of a net behind its repeaters, and the hold buffers passed.
proc source_behind {net} {
  set passed 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![single_stage $driver]} {
      return [list $driver $passed]
    }
    if {[hold_buffer $driver]} {
      incr passed
    }
    set net [input_net $driver]
  }
  return [list "" $passed]
}

# The clock gate (or port) above a register, through the tree's buffers.
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [input_net $driver]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# -----------------------------------------------------------------------------
# Hold buffers by class
# -----------------------------------------------------------------------------
# A buffer whose loads include an SRAM pin is an SRAM input buffer, and one
# that reaches a hardened slice (at the top) a partition input buffer. One
# whose loads are all scan inputs sits on a scan link. All others are
# functional.
set classes  {scan sram partition functional}
set members  [dict create scan {} sram {} partition {} functional {}]
set areas    [dict create scan 0.0 sram 0.0 partition 0.0 functional 0.0]
set cells    0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {![hold_buffer $inst]} continue

  set kinds [lsort -unique [lmap load [end_loads [output_net $inst]] {lindex $load 0}]]
  if {"sram" in $kinds} {
    set class sram
  } elseif {"block" in $kinds} {
    set class partition
  } elseif {$kinds eq "SI"} {
    set class scan
  } else {
    set class functional
  }
  dict lappend members $class $inst
  dict set areas $class [expr {[dict get $areas $class] + $area}]
}
set hold_count [tcl::mathop::+ {*}[lmap class $classes {llength [dict get $members $class]}]]

# -----------------------------------------------------------------------------
# Scan links
# -----------------------------------------------------------------------------
# A link runs from a flop's output to the next flop's scan input. It shares a
# clock branch when both flops sit behind the same clock gate.
set gate_of [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set gate_of [$inst getName] [clock_gate $inst]
  }
}

set links [dict create same 0 other 0]
set buffered [dict create same 0 other 0]
set link_buffers [dict create same 0 other 0]
set lengths [dict create same 0.0 other 0.0]
dict for {name gate} $gate_of {
  set flop [$block findInst $name]
  lassign [source_behind [[$flop findITerm SI] getNet]] driver passed
  if {$driver eq "" || ![dict exists $gate_of [$driver getName]]} continue
  set kind [expr {[dict get $gate_of [$driver getName]] eq $gate ? "same" : "other"}]
  lassign [centre $flop] x0 y0
  lassign [centre $driver] x1 y1
  dict incr links $kind
  dict set lengths $kind [expr {[dict get $lengths $kind] + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  if {$passed > 0} {
    dict incr buffered $kind
    dict incr link_buffers $kind $passed
  }
}

# -----------------------------------------------------------------------------
# Full-load power
# -----------------------------------------------------------------------------
# The activity of the bench's uniform workload window, as the power check
# reads it. Nets that the dump does not name take the activity propagated
# from their drivers, which for a hold buffer is that of the net it delays.
set power [dict create]
set cell_power 0.0
if {$vcd ne ""} {
  read_sdc constraints/$level$::env(GRADE_SUFFIX).func.sdc
  set_propagated_clock [all_clocks]
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted"
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  source $::env(ACTIVITY_HOOK)
  read_window_activity $vcd $::env(SCOPE) $::env(BEGIN_PS) $::env(END_PS)
  with_output_to_variable annotation {report_activity_annotation}

  # The JSON report is read by pattern, since the router's shell has no JSON
  # package: each group or instance closes with its total.
  set scratch $out.json
  report_power -digits 6 -format json > $scratch
  set handle [open $scratch]
  set text [read $handle]
  close $handle
  set group_total [dict create]
  foreach {match group watts} [regexp -all -inline {"(\w+)": \{[^\}]*"total": ([-+.0-9eE]+)} $text] {
    dict set group_total $group $watts
  }
  foreach group {Total Macro Pad} {
    if {![dict exists $group_total $group]} {
      error "power group $group not found in the report"
    }
  }
  set cell_power [expr {[dict get $group_total Total] - [dict get $group_total Macro]
                        - [dict get $group_total Pad]}]
  foreach class $classes {
    set total 0.0
    if {[llength [dict get $members $class]] > 0} {
      set names [lmap inst [dict get $members $class] {$inst getName}]
      report_power -instances [get_cells $names] -digits 6 -format json > $scratch
      set handle [open $scratch]
      set entries [regexp -all -inline {"total": ([-+.0-9eE]+)} [read $handle]]
      close $handle
      if {[llength $entries] != 2 * [llength $names]} {
        error "power of [llength $names] $class buffers read as [expr {[llength $entries] / 2}] entries"
      }
      foreach {match watts} $entries {
        set total [expr {$total + $watts}]
      }
    }
    dict set power $class $total
  }
  file delete $scratch
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set report [open $out w]
puts $report "design      $design"
puts $report "level       $level"
puts $report [format "cells       %d standard cells, %.1f um2 (taps and fill left out)" $cells $cell_area]
if {$vcd ne ""} {
  puts $report [format "power       %.4f mW of standard cells at %s, wires by %s, window %s to %s ps of %s" \
    [expr {1e3 * $cell_power}] $corner $parasitics $::env(BEGIN_PS) $::env(END_PS) $vcd]
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s*(vcd|unannotated)\s+\d+} $line]} {
      puts $report "activity   [string trim $line]"
    }
  }
} else {
  puts $report "power       not measured, no activity given"
}
puts $report ""
puts $report [format "%-12s %8s %8s %10s %8s %10s %8s" class buffers cells% area_um2 area% power_mW power%]
foreach class [concat $classes total] {
  if {$class eq "total"} {
    set count $hold_count
    set area [tcl::mathop::+ {*}[dict values $areas]]
    set watts [expr {$vcd ne "" ? [tcl::mathop::+ {*}[dict values $power]] : 0.0}]
  } else {
    set count [llength [dict get $members $class]]
    set area [dict get $areas $class]
    set watts [expr {$vcd ne "" ? [dict get $power $class] : 0.0}]
  }
  if {$vcd ne ""} {
    set power_text [format "%10.4f %8.2f" [expr {1e3 * $watts}] [expr {100.0 * $watts / $cell_power}]]
  } else {
    set power_text [format "%10s %8s" - -]
  }
  puts $report [format "%-12s %8d %8.2f %10.1f %8.2f %s" $class $count \
    [expr {100.0 * $count / $cells}] $area [expr {100.0 * $area / $cell_area}] $power_text]
}
puts $report ""
puts $report [format "%-22s %8s %10s %10s %10s" "scan links" links buffered buffers mean_um]
foreach kind {same other} {
  set count [dict get $links $kind]
  puts $report [format "%-22s %8d %10d %10d %10.1f" \
    [expr {$kind eq "same" ? "same clock gate" : "other clock gate"}] $count \
    [dict get $buffered $kind] [dict get $link_buffers $kind] \
    [expr {$count > 0 ? [dict get $lengths $kind] / $count : 0.0}]]
}
close $report

set handle [open $out]
puts [read $handle]
close $handle
