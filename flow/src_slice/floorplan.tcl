# =============================================================================
# floorplan.tcl
# Slice outline, SRAM columns and pin edge
# =============================================================================

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
set core_sites      2724        ;# 147.096 um, fixed at RTL freeze
set core_rows       594         ;# 160.38 um
set core_margin     1.08        ;# die edge to core, four rows
set sram_halo       2.0         ;# row keep-out around every SRAM
set north_room      2.0         ;# SRAM top to core top, routing only
set row_min_width   14.0        ;# shorter row pieces get no tap
set clock_pin_inset 3.0         ;# clk from the inner corner
set pin_layer       M5
set site_name       asap7sc7p5t

set block    [ord::get_db_block]
set tech     [ord::get_db_tech]
set dbu      [$tech getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_w   [expr {[$site getWidth] / double($dbu)}]
set row_h    [expr {[$site getHeight] / double($dbu)}]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The outline was fixed at RTL freeze from 54% starting utilization and is not
# derived from the netlist again, so that an ECO or a new synthesis cannot
# move it.
set cell_area  0.0
set sram_area  0.0
set srams      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $srams] != 8} {
  error "expected 8 bank SRAMs, found [llength $srams]"
}

set sram_w   [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_h   [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]

set core_w    [expr {$core_sites * $site_w}]
set core_h    [expr {$core_rows * $row_h}]
set die_w     [expr {$core_w + 2 * $core_margin}]
set die_h     [expr {$core_h + 2 * $core_margin}]

set channel_w [expr {($core_w - 4 * $sram_w) / 2.0}]
if {$channel_w < 2 * $sram_halo + $row_min_width} {
  error "lane channels of [format %.2f $channel_w] um leave no tapped rows"
}
if {$core_h < 2 * $sram_h + $north_room + 2 * $sram_halo + $row_min_width} {
  error "core height [format %.2f $core_h] um leaves no logic band under the SRAMs"
}

puts [format "cells %.1f um2, SRAMs %.1f um2, core %.2f x %.2f um (%.1f%%), die %.2f x %.2f um" \
  $cell_area $sram_area $core_w $core_h \
  [expr {100.0 * ($cell_area + $sram_area) / ($core_w * $core_h)}] $die_w $die_h]

initialize_floorplan \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_w}] [expr {$core_margin + $core_h}]] \
  -site      [$site getName]
source $platform/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# SRAM columns
# -----------------------------------------------------------------------------
# Four columns of two along the far (north) edge. Columns 0 and 1 turn their
# pin edges towards lane channel 0, columns 2 and 3 towards channel 1. Both
# SRAMs of a column keep one orientation, which puts every read data bus
# (the lowest 18 um of the pin edge) on the side towards the channel mouth.
set core_x0  $core_margin
set core_x1  [expr {$core_margin + $core_w}]
set core_y1  [expr {$core_margin + $core_h}]

# SRAM pins sit on the M4 track grid when an SRAM starts on a multiple of
# 48 nm. The facing supply rails of a column, VDD below and VSS above, are
# kept two tracks apart. The upper SRAMs stand clear of the core's top edge
# by the halo, so that no row is left above them and the nets to their top
# pins have room to turn. Flush with the core, the router left shorts on M2
# and M4 in the strip between them and the die edge.
set m4_pitch 0.048
set sram_gap [expr {2 * $m4_pitch}]
set upper_y  [expr {$m4_pitch * floor(($core_y1 - $north_room - $sram_h) / $m4_pitch)}]
set lower_y  [expr {$upper_y - $sram_h - $sram_gap}]

set column_x [list \
  $core_x0 \
  [expr {$core_x0 + $sram_w + $channel_w}] \
  [expr {$core_x0 + 2 * $sram_w + $channel_w}] \
  [expr {$core_x1 - $sram_w}]]
set faces_right {1 0 1 0}

foreach inst $srams {
  # bank number from the instance path, such as g_bank[5].u_ram.u_ram
  if {![regexp {(\d+)\D*$} [$inst getName] -> bank] || $bank > 7} {
    error "no bank number in SRAM instance [$inst getName]"
  }
  set column [expr {$bank / 2}]
  set upper  [expr {$bank % 2}]
  set right  [lindex $faces_right $column]
  set orient [expr {$right ? "MY" : "R0"}]
  set y      [expr {$upper ? $upper_y : $lower_y}]
  place_macro -macro_name [$inst getName] \
    -location [list [lindex $column_x $column] $y] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width $row_min_width

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Every signal pin lies on the south edge, which faces the spine in u_slice0.
# The clock enters at the south-east corner, the corner nearest the die
# centre in every placed copy.
place_pin -pin_name clk -layer $pin_layer \
  -location [list [expr {$die_w - $clock_pin_inset}] 0] -force_to_die_boundary

# Pins stand at least four M5 tracks apart. At the default of two, the top's
# M6 landings on neighbouring pins broke the end-of-line and short rules
# along the slice edges. The pin placer follows the netlist, so the 1 GHz
# grade keeps the pins where release 2.0 has them, and its top and the
# slice's abstract stay as they were.
if {$grade eq "1g"} {
  source flow/src_slice/pins_2_0.tcl
} else {
  place_pins -ver_layers $pin_layer -hor_layers M4 -min_distance 4 -min_distance_in_tracks \
    -exclude top:* -exclude left:* -exclude right:* \
    -exclude bottom:[expr {$die_w - 2 * $clock_pin_inset}]-$die_w
}

# -----------------------------------------------------------------------------
# Root clock gate
# -----------------------------------------------------------------------------
# The one gate on the ungated clock stands beside the clock pin, so that the
# ungated wire inside the slice stays a few microns long.
set clock_net  [[$block findBTerm clk] getNet]
set root_gates {}
foreach iterm [$clock_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend root_gates [$iterm getInst]
  }
}
if {[llength $root_gates] != 1} {
  error "expected one clock gate on clk, found [llength $root_gates]"
}
set root_gate [lindex $root_gates 0]

set gate_w   [expr {[[$root_gate getMaster] getWidth] / double($dbu)}]
set gate_x   [expr {$die_w - 2 * $clock_pin_inset - $gate_w}]
set gate_y   [expr {$core_margin + $row_h}]
set gate_dbx [expr {round($site_w * floor($gate_x / $site_w) * $dbu)}]
set gate_dby [expr {round($gate_y * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == $gate_dby && [$box xMin] <= $gate_dbx && [$box xMax] >= $gate_dbx} {
    $root_gate setOrient [$row getOrient]
  }
}
$root_gate setLocation $gate_dbx $gate_dby
$root_gate setPlacementStatus FIRM

# -----------------------------------------------------------------------------
# Input registers at the channel mouths (1 GHz grade)
# -----------------------------------------------------------------------------
# Each lane's input register and the head registers of its four bank queues
# stand in a band of rows just below the mouth of the lane's channel, where
# the lane's issue logic starts. Left to the placer, the two copies and the
# heads met in the middle of the slice, as the one input register of release
# 1.1 did, and pulled lane 0 out of its channel.
if {$grade eq "1g"} {
  set mouth_depth 12.0        ;# um of rows below each channel mouth
  foreach half {0 1} {
    set x0 [expr {[lindex $column_x [expr {2 * $half}]] + $sram_w + $sram_halo}]
    set x1 [expr {[lindex $column_x [expr {2 * $half + 1}]] - $sram_halo}]
    set y1 [expr {$lower_y - $sram_halo}]
    set y0 [expr {$y1 - $mouth_depth}]
    set region [odb::dbRegion_create $block mouth_$half]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set members 0
    foreach inst [$block getInsts] {
      set name  [$inst getName]
      set owner -1
      if {[regexp {^g_half\\?\[(\d)\\?\]\.} $name -> lane]} {
        set owner $lane
      } elseif {[regexp {^g_bank_queue\\?\[(\d)\\?\]\.u_bank_queue\.head_entry} $name -> bank]} {
        set owner [expr {$bank / 4}]
      }
      if {$owner == $half} {
        $region addInst $inst
        incr members
      }
    }
    if {$members == 0} {
      error "no input or head registers found for channel $half"
    }
    puts [format "mouth region %d: %d registers, x %.1f to %.1f um, y %.1f to %.1f um" \
      $half $members $x0 $x1 $y0 $y1]
  }
}
