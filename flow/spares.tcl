# =============================================================================
# spares.tcl
# Spare gates and flip-flops for metal-only changes
# =============================================================================

source flow/load.tcl
source flow/$level/scan.tcl

read_db $run_dir/5_global_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
# One cluster stands at every point of a square grid, centred on the core,
# that falls on a row. SRAMs and slices have no rows, so clusters land only
# where logic is placed.
set spare_pitch   36.0        ;# um between cluster points
set spare_tie     TIELOx1_ASAP7_75t_R
set spare_cells {
  INVx2_ASAP7_75t_R     2
  BUFx2_ASAP7_75t_R     1
  NAND2x1_ASAP7_75t_R   2
  NOR2x1_ASAP7_75t_R    2
  AOI22x1_ASAP7_75t_R   1
  OAI22x1_ASAP7_75t_R   1
  XOR2x1_ASAP7_75t_R    1
  SDFHx1_ASAP7_75t_R    2
}

foreach {name count} [concat $spare_cells [list $spare_tie 1]] {
  if {[$db findMaster $name] eq "NULL"} {
    error "spare cell $name not found"
  }
  foreach pattern $dont_use {
    if {[string match $pattern $name]} {
      error "spare cell $name is not on the approved list"
    }
  }
}

# -----------------------------------------------------------------------------
# Clock and scan enable of the spare flops
# -----------------------------------------------------------------------------
# The spare flops are clocked, so that a change that needs a register has a
# clock pin already on the tree, and they join the scan chains, whose checks
# count every scan flop. With their clock pins tied low, sign-off found the
# scan inputs behind them unconstrained. Where the clock port feeds one root clock gate (the
# slice), they take the gate's output, so the ungated wire stays short.
set clock_port [lindex [dict keys $scan_chains] 0]
set clock_net  [[$block findBTerm $clock_port] getNet]
set gates {}
foreach iterm [$clock_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  }
}
set clock_source "port $clock_port"
if {[llength $gates] == 1} {
  set clock_net [[[lindex $gates 0] findITerm GCLK] getNet]
  set clock_source "[[lindex $gates 0] getName] GCLK"
}

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  error "port $scan_enable_port has no net"
}

# -----------------------------------------------------------------------------
# Cluster points
# -----------------------------------------------------------------------------
set core    [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set pitch    [expr {round($spare_pitch * $dbu)}]

proc on_row {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return ""
}

set points {}
set reach_x [expr {([$core xMax] - [$core xMin]) / 2 / $pitch}]
set reach_y [expr {([$core yMax] - [$core yMin]) / 2 / $pitch}]
for {set j -$reach_y} {$j <= $reach_y} {incr j} {
  for {set i -$reach_x} {$i <= $reach_x} {incr i} {
    set x [expr {$centre_x + $i * $pitch}]
    set y [expr {$centre_y + $j * $pitch}]
    set row [on_row $x $y]
    if {$row ne ""} {
      lappend points [list $x [[$row getBBox] yMin] [$row getOrient]]
    }
  }
}
if {[llength $points] == 0} {
  error "no cluster point falls on a row"
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# Every input is tied low and every output left open. The gates and tie cells
# are kept from repair by dont_touch. The flops are left free, because the
# tree builder stops at a dont_touch flop.
set report [open $run_dir/reports/spares.txt w]
puts $report [format "%-22s %-22s %9s %9s" instance master x_um y_um]

set count 0
set area  0.0
set cluster 0
foreach point $points {
  lassign $point x y orient
  set placed_x $x

  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${cluster}_tie]
  set tie_net [odb::dbNet_create $block spare_${cluster}_low]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]

  set index 0
  foreach {name copies} $spare_cells {
    set master [$db findMaster $name]
    for {set copy 0} {$copy < $copies} {incr copy} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_$index]
      incr index
      if {[$master isSequential]} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm D] connect $tie_net
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        $inst setDoNotTouch 1
      }
      lappend members $inst
    }
  }
  $tie setDoNotTouch 1

  # side by side along the row, for the detailed placer to legalise
  foreach inst $members {
    $inst setOrient $orient
    $inst setLocation $placed_x $y
    $inst setPlacementStatus PLACED
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr count
    puts $report [format "%-22s %-22s %9.3f %9.3f" [$inst getName] [$master getName] \
      [expr {$placed_x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr placed_x [$master getWidth]
  }
  incr cluster
}
set summary [format "%d clusters, %d cells, %.2f um2, flops clocked from %s" \
  $cluster $count $area $clock_source]
puts $report $summary
close $report
puts "spares: $summary"

global_connect
check_supplies

write_db $run_dir/5_1_spares.odb
