# =============================================================================
# floorplan.tcl
# Top outline, slices around the spine, result buffers and pins
# =============================================================================

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
set channel_w       10.80       ;# west to east slice, at most 12 um
set spine_rows      148         ;# 39.96 um of rows between the slices
set core_margin     1.08        ;# die edge to core, four rows
set macro_halo      1.08        ;# row keep-out around slices and buffers
set row_min_width   14.0        ;# shorter row pieces get no tap
set port_band_w     17.28       ;# rows between a pin edge and the outer result buffer
set buffer_gap      4.32        ;# between the two buffers of a spine end
set ordering_w      30.0        ;# region of the sequencer at the spine middle
set site_name       asap7sc7p5t

set block    [ord::get_db_block]
set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set row_h    [expr {[$site getHeight] / double($dbu)}]

# -----------------------------------------------------------------------------
# Outline from the slice abstract
# -----------------------------------------------------------------------------
set slice_master [[ord::get_db] findMaster src_slice]
set slice_w  [expr {[$slice_master getWidth]  / double($dbu)}]
set slice_h  [expr {[$slice_master getHeight] / double($dbu)}]
set spine_h  [expr {$spine_rows * $row_h}]

# Slice pins sit on the M5 track grid when an unmirrored slice starts on a
# multiple of 48 nm. A mirrored one has its right edge there, plus the 24 nm
# that the track offset becomes after the flip.
set m5_pitch 0.048
set site_w   [expr {[$site getWidth] / double($dbu)}]
set core_w   [expr {$site_w * ceil((2 * $slice_w + $channel_w) / $site_w)}]
set core_h   [expr {2 * $slice_h + $spine_h}]
set die_w    [expr {$core_w + 2 * $core_margin}]
set die_h    [expr {$core_h + 2 * $core_margin}]

set west_x   [expr {$m5_pitch * ceil($core_margin / $m5_pitch - 1e-6)}]
set east_x   [expr {$core_margin + $core_w - $slice_w}]
set east_x   [expr {$east_x - fmod($east_x + $slice_w - 0.024 + 100 * $m5_pitch, $m5_pitch)}]
set channel_w [expr {$east_x - $west_x - $slice_w}]
if {$channel_w > 12.0} {
  error "slice channel of [format %.3f $channel_w] um is wider than 12 um"
}

set spine_y0 [expr {$core_margin + $slice_h}]
set spine_y1 [expr {$spine_y0 + $spine_h}]

puts [format "slice %.3f x %.3f um, channel %.3f um, spine %.2f um, die %.3f x %.3f um" \
  $slice_w $slice_h $channel_w $spine_h $die_w $die_h]

initialize_floorplan \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]] \
  -site      [$site getName]
source $platform/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Slices
# -----------------------------------------------------------------------------
# Every slice turns its pin edge to the spine and its clock corner to the
# die centre.
foreach {name orient x y} [list \
    u_slice0 R0   $west_x $spine_y1 \
    u_slice1 MY   $east_x $spine_y1 \
    u_slice2 MX   $west_x $core_margin \
    u_slice3 R180 $east_x $core_margin] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Result buffers
# -----------------------------------------------------------------------------
# Both buffers of a spine end stand side by side just inside the port band, so
# that the skids and port registers of both pipelines lie between them and the
# pins. Pipelines 0 and 1 sit at the west end, 2 and 3 at the east end, the
# outer pipeline of each pair nearest its pins. The inner buffer keeps a gap
# wider than the two halos, where its pins are reached on M4 and M5.
set buffer_master [[ord::get_db] findMaster fakeregfile_64x64]
set buffer_w  [expr {[$buffer_master getWidth]  / double($dbu)}]
set buffer_h  [expr {[$buffer_master getHeight] / double($dbu)}]
set buffer_y  [expr {$m5_pitch * round(($spine_y0 + ($spine_h - $buffer_h) / 2) / $m5_pitch)}]

# Each buffer's pin edge is put on an M5 track, a multiple of 48 nm plus 12 nm,
# so that every pin has a track over it.
proc on_track {x} {
  expr {0.048 * round(($x - 0.012) / 0.048) + 0.012}
}
set west_x0   [expr {[on_track [expr {$core_margin + $port_band_w + 0.012}]] - 0.012}]
set west_x1   [expr {[on_track [expr {$west_x0 + $buffer_w + $buffer_gap + 0.012}]] - 0.012}]
set east_x0   [expr {[on_track [expr {$die_w - $core_margin - $port_band_w - 0.012}]] + 0.012 - $buffer_w}]
set east_x1   [expr {[on_track [expr {$east_x0 - $buffer_gap - 0.012}]] + 0.012 - $buffer_w}]
set buffer_x  [dict create 0 $west_x0 1 $west_x1 2 $east_x1 3 $east_x0]

set buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  if {![regexp {(\d+)\D*$} [$inst getName] -> pipe] || $pipe > 3} {
    error "no pipeline number in result buffer [$inst getName]"
  }
  set orient [expr {$pipe < 2 ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list [dict get $buffer_x $pipe] $buffer_y] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  incr buffers
}
if {$buffers != 4} {
  error "expected 4 result buffers, found $buffers"
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Pipelines enter at the ends of the spine. APB, clocks, resets and scan come
# in on the south edge at the mouth of the channel between u_slice2 and
# u_slice3, which carries them up to the spine.
set west_ports  [lmap port [get_ports {req0_* res0_* req1_* res1_*}] {get_name $port}]
set east_ports  [lmap port [get_ports {req2_* res2_* req3_* res3_*}] {get_name $port}]
set south_ports [lmap port [get_ports {apb_* scan_* clk pclk rst_n presetn}] {get_name $port}]

set channel_x0 [expr {$west_x + $slice_w}]
set channel_x1 $east_x
set_io_pin_constraint -pin_names $west_ports  -region left:$spine_y0-$spine_y1
set_io_pin_constraint -pin_names $east_ports  -region right:$spine_y0-$spine_y1
set_io_pin_constraint -pin_names $south_ports -region bottom:$channel_x0-$channel_x1

# The 1 GHz grade drops into the chip at the place of release 1.1, so its
# pins stand where release 1.1 has them.
if {$grade eq "1g"} {
  source flow/src_top/pins_1_1.tcl
} else {
  place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -exclude top:*
}

# -----------------------------------------------------------------------------
# Ordering logic
# -----------------------------------------------------------------------------
# The sequencer's age marks compare the skids of all four pipelines, and each
# port's skid state, head selects and slot clock gates hang on them. Its wire
# length is the same anywhere between the two spine ends, so the placer left
# it at one end and the control registers of the far end's ports followed it
# across the spine. A region at the middle of the spine holds the sequencer's
# registers there.
set ordering_x0 [expr {($die_w - $ordering_w) / 2}]
set ordering_x1 [expr {($die_w + $ordering_w) / 2}]
set region [odb::dbRegion_create $block ordering]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [expr {round($ordering_x0 * $dbu)}] [expr {round($spine_y0 * $dbu)}] \
  [expr {round($ordering_x1 * $dbu)}] [expr {round($spine_y1 * $dbu)}]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_sequencer.* [$inst getName]]} {
    $region addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "no sequencer cells found for the ordering region"
}
puts "ordering region: $members cells"

# -----------------------------------------------------------------------------
# Skid slots at the spine ends (1 GHz grade)
# -----------------------------------------------------------------------------
# In the 1 GHz grade the request selects of the sequencer pull the index and
# sequence registers of the skids towards the middle of the spine, and the
# registers of pipeline 0 ended 74.8 um from the pin edge. Regions over all of
# a port's registers at 50 and 68 um also held its control registers, which
# serve the sequencer, and missed timing. Here only the skid slots stand in a
# band at their spine end; the control registers stay free.
if {$grade eq "1g"} {
  set slot_reach 40.0   ;# um of spine from the core edge
  foreach {end pipes x0 x1} [list \
      west {0 1} $core_margin [expr {$core_margin + $slot_reach}] \
      east {2 3} [expr {$die_w - $core_margin - $slot_reach}] [expr {$die_w - $core_margin}]] {
    set region [odb::dbRegion_create $block ${end}_slots]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region \
      [expr {round($x0 * $dbu)}] [expr {round($spine_y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($spine_y1 * $dbu)}]
    set members 0
    foreach inst [$block getInsts] {
      if {[regexp {^g_port\\?\[(\d)\\?\]\.u_port\.g_slot} [$inst getName]  -> pipe] && $pipe in $pipes} {
        $region addInst $inst
        incr members
      }
    }
    if {$members == 0} {
      error "no skid slot cells found for the $end end"
    }
    puts "$end slot region: $members cells"
  }
}

# -----------------------------------------------------------------------------
# Slice pin wires hidden by the abstract (1 GHz grade)
# -----------------------------------------------------------------------------
# The slice's abstract ends each pin 0.1 um short of its obstructions (the
# 0.1 um of the pin's own wire that the abstract leaves out). The 1 GHz top put
# a wire of another net on the track of u_slice2's upd_operand[26] into that
# gap, 40 nm short of the slice's wire end (M5.S.2 at x 95.92, y 163.37 um). An
# obstruction covers the gap and the end spacing beyond each M5 pin of every
# slice.
if {$grade eq "1g"} {
  set hidden_wire  0.1        ;# um of pin wire beyond the abstract's pin
  set end_spacing  0.04       ;# um, M5 end-of-line spacing
  set m5 [[ord::get_db_tech] findLayer M5]
  set slice_dbw [$slice_master getWidth]
  set slice_dbh [$slice_master getHeight]
  set gaps {}
  foreach mterm [$slice_master getMTerms] {
    foreach mpin [$mterm getMPins] {
      set reach -1
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m5} continue
        if {$reach < 0} {
          set x0 [$box xMin]
          set x1 [$box xMax]
        }
        set reach [expr {max($reach, [$box yMax])}]
      }
      if {$reach >= 0} {
        lappend gaps [list $x0 $x1 $reach \
          [expr {$reach + round(($hidden_wire + $end_spacing) * $dbu)}]]
      }
    }
  }
  set obstructions 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $slice_master} continue
    set origin [$inst getBBox]
    set orient [$inst getOrient]
    foreach gap $gaps {
      lassign $gap x0 x1 y0 y1
      if {$orient in {MY R180}} {
        lassign [list [expr {$slice_dbw - $x1}] [expr {$slice_dbw - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$slice_dbh - $y1}] [expr {$slice_dbh - $y0}]] y0 y1
      }
      odb::dbObstruction_create $block $m5 \
        [expr {[$origin xMin] + $x0}] [expr {[$origin yMin] + $y0}] \
        [expr {[$origin xMin] + $x1}] [expr {[$origin yMin] + $y1}]
      incr obstructions
    }
  }
  puts "slice pin wire obstructions: $obstructions on M5"
}
