# =============================================================================
# scan.tcl
# Hand-off scan chains of one level, traced in the layout
# =============================================================================

source flow/load.tcl

read_db $::env(FINAL_DIR)/$level.odb
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Chain walk
# -----------------------------------------------------------------------------
# Buffers and inverters that repair put on a chain are walked through, and
# counted by the inversions they add.
proc repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  regexp {^(BUF|INV|HB|CKINV)} [$master getName]
}

proc inverting {inst} {
  regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Next stops of a chain behind a net: scan inputs of flip-flops, scan inputs
# of a slice and scan outputs of the level. Each as {kind object inversions}.
proc next_stops {net inversions} {
  set stops {}
  set pending [list [list $net $inversions]]
  while {[llength $pending] > 0} {
    set next {}
    foreach item $pending {
      lassign $item net count
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
          lappend stops [list port $bterm $count]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
          if {[string match {scan_in\[*\]} $pin]} {
            lappend stops [list block $iterm $count]
          }
        } elseif {[string match SDF* [[$inst getMaster] getName]] && $pin eq "SI"} {
          lappend stops [list flop $inst $count]
        } elseif {[repeater $inst]} {
          set output [output_iterm $inst]
          if {$output ne "NULL"} {
            lappend next [list [$output getNet] [expr {$count + [inverting $inst]}]]
          }
        }
      }
    }
    set pending $next
  }
  return $stops
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
# Every chain starts at scan_in of its index. At the top, a chain that enters
# a slice goes on from the slice's scan_out of the same index.
source flow/$level/scan.tcl
set clock_of {}
dict for {clock ports} $scan_chains {
  foreach port $ports {
    dict set clock_of $port $clock
  }
}

# A chain through a slice takes the slice's length, inversions and clock from
# the slice's own summary.
set inner_chains {}
if {[info exists ::env(SLICE_SCAN)]} {
  set input [open $::env(SLICE_SCAN)]
  gets $input
  while {[gets $input line] >= 0} {
    lassign $line index clock - - flops - inversions
    dict set inner_chains $index [list $clock $flops $inversions]
  }
  close $input
}

set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend chains $index
  }
}
set chains [lsort -integer $chains]
if {[llength $chains] == 0} {
  error "$level has no scan_in port"
}

set report [open $::env(HANDOFF_DIR)/${level}_scan.txt w]
set summary {}
set own_total 0
foreach index $chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set inversions 0
  set order {}
  set flops 0
  set end ""
  set seen {}
  set blocks 0
  set clock_of_chain ""
  while 1 {
    set stops [next_stops $net $inversions]
    if {[llength $stops] != 1} {
      error "chain $index forks or ends after [llength $order] stops ([llength $stops] next stops)"
    }
    lassign [lindex $stops 0] kind object inversions
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {$kind eq "flop"} {
      set name [$object getName]
      if {[dict exists $seen $name]} {
        error "chain $index runs into $name a second time"
      }
      dict set seen $name 1
      lappend order $name
      incr flops
      incr own_total
      # The kit's scan flip-flop has QN only, so each one inverts.
      incr inversions
      set net [[$object findITerm QN] getNet]
    } else {
      set inst [$object getInst]
      set pin  [[$object getMTerm] getName]
      regexp {\[(\d+)\]} $pin -> inner
      if {![dict exists $inner_chains $inner]} {
        error "chain $index enters [$inst getName] at $pin, and no slice summary gives that chain"
      }
      lassign [dict get $inner_chains $inner] inner_clock inner_flops inner_inversions
      lappend order "[$inst getName]/$pin, slice chain $inner of $inner_flops flops"
      incr flops $inner_flops
      incr inversions $inner_inversions
      incr blocks
      set clock_of_chain $inner_clock
      set exit [$inst findITerm "scan_out\[$inner\]"]
      if {$exit eq "NULL" || [$exit getNet] eq "NULL"} {
        error "chain $index enters [$inst getName] at $pin and has no way out"
      }
      set net [$exit getNet]
    }
  }
  if {$end ne "scan_out\[$index\]"} {
    error "chain $index starts at scan_in\[$index\] and ends at $end"
  }
  if {[dict exists $clock_of $index]} {
    set clock [dict get $clock_of $index]
  } elseif {$clock_of_chain ne ""} {
    set clock $clock_of_chain
  } else {
    error "chain $index has no clock in flow/$level/scan.tcl and passes no slice"
  }
  lappend summary [list $index $clock $flops $blocks $inversions]
  puts $report "chain $index clock $clock scan_in\[$index\] to scan_out\[$index\] flops $flops inversions $inversions"
  foreach stop $order {
    puts $report "  $stop"
  }
}
close $report

# Every scan flip-flop of the level lies on exactly one chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$own_total != $scan_flops} {
  error "the chains hold $own_total of the $scan_flops scan flip-flops of $level"
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
set table [open $::env(HANDOFF_DIR)/${level}_scan_summary.txt w]
puts $table [format "%-6s %-6s %-14s %-14s %7s %7s %10s" chain clock in out flops slices inversions]
foreach row $summary {
  lassign $row index clock flops blocks inversions
  puts $table [format "%-6s %-6s %-14s %-14s %7d %7d %10d" $index $clock "scan_in\[$index\]" \
    "scan_out\[$index\]" $flops $blocks $inversions]
}
close $table
