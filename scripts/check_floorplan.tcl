# =============================================================================
# check_floorplan.tcl
# Placed design and flow settings against floorplan and scan targets
# =============================================================================

source flow/lef.tcl
read_def $::env(DEF)

set level  $::env(LEVEL)
set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
# Placed utilization counts cells, taps and macros over the core. The tree
# and later repairs add about eight points, and routing on M2 to M5 is
# expected to close up to 74%.
set targets [dict create \
  src_slice [dict create \
    core              {2724 594} \
    aspect            {1.0 1.4} \
    max_utilization   0.66 \
    keep_out          2.0 \
    lane_reach        30.0 \
    top_layer         M5 \
    supply_layer      M6 \
    scan_chains       {clk {0 1 2 3}}] \
  src_top [dict create \
    max_channel       12.0 \
    spine             {35.0 45.0} \
    port_reach        70.0 \
    max_utilization   0.66 \
    keep_out          1.0 \
    top_layer         M7 \
    supply_layer      M9 \
    scan_chains       {clk {16 17 18} pclk {19}} \
    slice_chains      4]]
if {![dict exists $targets $level]} {
  error "no targets for level $level"
}
set target [dict get $targets $level]
set slices [dict create]

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
# A miss that stands in signoff/pending as checks.LEVEL.floorplan.NAME, with
# its reason, is reported as OPEN and does not fail the check. A listed check
# that passes fails, so that the row is removed. Keys of the project's own
# checks hold no colon, which keeps them apart from the sign-off command's.
# The 1 GHz grade's levels carry the suffix _1g in their keys.
set key_level $level
if {[info exists ::env(GRADE_SUFFIX)]} {
  append key_level $::env(GRADE_SUFFIX)
}
set listed {}
if {[file exists signoff/pending]} {
  set pending_file [open signoff/pending]
  foreach line [split [read $pending_file] "\n"] {
    if {[regexp "^checks\\.$key_level\\.floorplan\\.(\\S+)" $line -> name]} {
      lappend listed $name
    }
  }
  close $pending_file
}

set checked 0
set failed  0
proc check {name ok detail} {
  global checked failed listed
  incr checked
  set open [expr {$name in $listed}]
  if {$ok && !$open} {
    puts [format "PASS  %-24s %s" $name $detail]
  } elseif {!$ok && $open} {
    puts [format "OPEN  %-24s %s (listed in signoff/pending)" $name $detail]
  } elseif {$ok} {
    puts [format "FAIL  %-24s %s, but listed in signoff/pending: remove the row" $name $detail]
    incr failed
  } else {
    puts [format "FAIL  %-24s %s" $name $detail]
    incr failed
  }
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------
# Plain 'set NAME VALUE' lines of the level's settings, evaluated in a safe
# interpreter. Lines that compute from the design are skipped.
set settings [interp create -safe]
foreach file [glob flow/$level/*.tcl] {
  set handle [open $file]
  set command ""
  foreach line [split [read $handle] "\n"] {
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    if {[regexp {^set\s+\w+\s} $command]} {
      catch {$settings eval $command}
    }
    set command ""
  }
  close $handle
}
proc setting {name} {
  global settings
  if {[catch {$settings eval [list set $name]} value]} {
    return ""
  }
  return $value
}

set signal_top [lindex [split [setting signal_layers] -] 1]
check settings.signal_layers [expr {$signal_top eq [dict get $target top_layer]}] \
  "signal layers [setting signal_layers], top layer [dict get $target top_layer]"
check settings.scan_chains [expr {[setting scan_chains] eq [dict get $target scan_chains]}] \
  "chains '[setting scan_chains]'"
check settings.tap_distance [expr {[setting tap_distance] ne "" && [setting tap_distance] <= 30.0}] \
  "tap distance [setting tap_distance] um, rule 30 um"

# -----------------------------------------------------------------------------
# Instances by kind
# -----------------------------------------------------------------------------
# A routed DEF holds fill and decap cells, which the utilization leaves out.
# Its utilization is judged as routed.utilization, apart from the placed one.
set macros {}
set cells  {}
set cell_area 0.0
set macro_area 0.0
set filled 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    set filled 1
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] || [$master isEndCap]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core of a DEF is the box around its rows. At the slice that is the
# whole core, at the top only the spine, so the top is measured on its rows.
set core_w [um [$core dx]]
set core_h [um [$core dy]]
if {$level eq "src_slice"} {
  set utilization [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]
  set basis "of the core, with the SRAMs"
} else {
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  }
  set utilization [expr {$cell_area / $row_area}]
  set basis "of the spine rows"
}
check [expr {$filled ? "routed.utilization" : "place.utilization"}] \
  [expr {$utilization <= [dict get $target max_utilization]}] \
  [format "%.1f%% %s, at most %.0f%%" [expr {100 * $utilization}] $basis \
    [expr {100 * [dict get $target max_utilization]}]]

set unplaced 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
check place.placed [expr {$unplaced == 0}] "$unplaced cells not placed"

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
set keep_out [expr {round([dict get $target keep_out] * $dbu)}]
set intruders 0
set example ""
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $keep_out}]
  set y0 [expr {[$box yMin] - $keep_out}]
  set x1 [expr {[$box xMax] + $keep_out}]
  set y1 [expr {[$box yMax] + $keep_out}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
      set example "[$inst getName] at [$macro getName]"
    }
  }
}
check macro.keep_out [expr {$intruders == 0}] \
  "$intruders cells within [dict get $target keep_out] um of a macro $example"

set overlaps 0
set outside 0
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    incr outside
  }
  foreach other $macros {
    if {$other eq $macro} break
    set second [$other getBBox]
    if {[$box xMax] > [$second xMin] && [$box xMin] < [$second xMax]
        && [$box yMax] > [$second yMin] && [$box yMin] < [$second yMax]} {
      incr overlaps
    }
  }
}
check macro.legal [expr {$outside == 0 && $overlaps == 0}] \
  "$outside macros outside the die, $overlaps overlapping pairs"

# -----------------------------------------------------------------------------
# Macros of the slice
# -----------------------------------------------------------------------------
# Bank b belongs to lane b * 2 / 8. Its SRAM has its pins on the left edge,
# or on the right edge when the SRAM is mirrored about the y axis.
proc number_of {inst} {
  if {[regexp {(\d+)\D*$} [$inst getName] -> number]} {
    return $number
  }
  return -1
}

proc pins_on_left {inst} {
  expr {[$inst getOrient] in {R0 MX}}
}

if {$level eq "src_slice"} {
  set aspect [expr {$core_h / $core_w}]
  lassign [dict get $target aspect] low high
  check outline.aspect [expr {$aspect >= $low && $aspect <= $high}] \
    [format "core %.2f x %.2f um, aspect 1:%.3f" $core_w $core_h $aspect]
  # The outline fixed at RTL freeze, as sites and rows of the core, in the
  # flow's settings and in the layout.
  lassign [dict get $target core] sites rows
  check settings.outline [expr {[setting core_sites] == $sites && [setting core_rows] == $rows
      && [llength [$block getRows]] > 0 && abs($core_w - $sites * 0.054) < 0.001
      && abs($core_h - $rows * 0.27) < 0.001}] \
    [format "core of %s sites by %s rows, %.3f x %.2f um, fixed at %d by %d" \
      [setting core_sites] [setting core_rows] $core_w $core_h $sites $rows]
  check settings.keep_out [expr {[setting sram_halo] ne "" && [setting sram_halo] >= [dict get $target keep_out]}] \
    "SRAM halo [setting sram_halo] um"

  set columns [dict create]
  foreach macro $macros {
    dict lappend columns [[$macro getBBox] xMin] $macro
  }
  set lefts [lsort -integer [dict keys $columns]]
  set column_ok [expr {[llength $macros] == 8 && [llength $lefts] == 4}]
  foreach left $lefts {
    if {[llength [dict get $columns $left]] != 2} {
      set column_ok 0
    }
  }
  check macro.columns $column_ok "[llength $macros] SRAMs in [llength $lefts] columns"

  # The upper SRAMs stand the flow's routing room below the north core edge.
  set far_edge [expr {$column_ok && [setting north_room] ne ""}]
  foreach left $lefts {
    set top [::tcl::mathfunc::max {*}[lmap macro [dict get $columns $left] {[$macro getBBox] yMax}]]
    set gap [um [expr {[$core yMax] - $top}]]
    if {!$far_edge || $gap < [setting north_room] || $gap > [setting north_room] + 0.05} {
      set far_edge 0
    }
  }
  set flush [expr {$column_ok
    && abs([lindex $lefts 0] - [$core xMin]) <= 50
    && abs([[[lindex [dict get $columns [lindex $lefts end]] 0] getBBox] xMax] - [$core xMax]) <= 50}]
  check macro.far_edge [expr {$far_edge && $flush}] \
    "columns [setting north_room] um below the north core edge, outer columns on the east and west core edges"

  # Each lane's four SRAMs stand on both sides of one channel, pin edges inwards.
  set channels [dict create]
  set channel_ok [expr {[llength $macros] == 8}]
  set widths {}
  foreach lane {0 1} {
    set east_facing {}
    set west_facing {}
    set mouth [$core yMax]
    foreach macro $macros {
      if {[number_of $macro] * 2 / 8 != $lane} continue
      set box [$macro getBBox]
      set mouth [expr {min($mouth, [$box yMin])}]
      if {[pins_on_left $macro]} {
        lappend west_facing [$box xMin]
      } else {
        lappend east_facing [$box xMax]
      }
    }
    if {[llength $east_facing] != 2 || [llength $west_facing] != 2
        || [llength [lsort -unique $east_facing]] != 1 || [llength [lsort -unique $west_facing]] != 1} {
      set channel_ok 0
      continue
    }
    set width [um [expr {[lindex $west_facing 0] - [lindex $east_facing 0]}]]
    lappend widths [format "lane %d %.2f um" $lane $width]
    dict set channels $lane [list [lindex $east_facing 0] [lindex $west_facing 0] $mouth]
    if {$width < 14.0 + 2 * [dict get $target keep_out]} {
      set channel_ok 0
    }
  }
  check macro.orientation $channel_ok \
    "banks 0-3 and 4-7 face one channel each: [join $widths {, }]"

  # Lane stage registers, by the RTL's instance names, centred in the channel's
  # width and near its open (south) end. The write-back places and the meter
  # tags belong beside their banks, so they are left out of the centre.
  dict for {lane channel} $channels {
    lassign $channel x0 x1 mouth
    set pattern [format {^g_lane\\?\[%d\\?\]} $lane]
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cells {
      if {[regexp $pattern [$inst getName]]
          && ![string match {*g_writeback*} [$inst getName]]
          && ![string match {*g_tag_bank*} [$inst getName]]
          && [[$inst getMaster] isSequential]} {
        set box [$inst getBBox]
        incr count
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      }
    }
    if {$count == 0} {
      check lane.$lane 0 "no registers of lane $lane found"
      continue
    }
    set x [expr {$sum_x / $count}]
    set depth [um [expr {$sum_y / $count - $mouth}]]
    check lane.$lane [expr {$x > $x0 && $x < $x1 && abs($depth) <= [dict get $target lane_reach]}] \
      [format "%d registers centred at x %.1f um (channel %d from %.1f to %.1f um), %.1f um into it, at most %.0f um" \
        $count [um $x] $lane [um $x0] [um $x1] $depth [dict get $target lane_reach]]
  }
}

# -----------------------------------------------------------------------------
# Slices and result buffers of the top
# -----------------------------------------------------------------------------
if {$level eq "src_top"} {
  set die_cx [expr {([$die xMin] + [$die xMax]) / 2}]
  set die_cy [expr {([$die yMin] + [$die yMax]) / 2}]
  set slices [dict create]
  foreach {name orient north west} {
      u_slice0 R0   1 1
      u_slice1 MY   1 0
      u_slice2 MX   0 1
      u_slice3 R180 0 0} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      check macro.$name 0 "missing"
      continue
    }
    set box [$inst getBBox]
    dict set slices $name $box
    set at_north [expr {([$box yMin] + [$box yMax]) / 2 > $die_cy}]
    set at_west  [expr {([$box xMin] + [$box xMax]) / 2 < $die_cx}]
    check macro.$name [expr {[$inst getOrient] eq $orient && $at_north == $north && $at_west == $west}] \
      "[$inst getOrient] at [expr {$at_north ? "north" : "south"}][expr {$at_west ? "west" : "east"}]"
  }

  if {[dict size $slices] == 4} {
    set north_channel [um [expr {[[dict get $slices u_slice1] xMin] - [[dict get $slices u_slice0] xMax]}]]
    set south_channel [um [expr {[[dict get $slices u_slice3] xMin] - [[dict get $slices u_slice2] xMax]}]]
    set spine_y0 [[dict get $slices u_slice2] yMax]
    set spine_y1 [[dict get $slices u_slice0] yMin]
    set spine    [um [expr {$spine_y1 - $spine_y0}]]
    set widest   [expr {max($north_channel, $south_channel)}]
    check outline.channels [expr {min($north_channel, $south_channel) > 0 && $widest <= [dict get $target max_channel]}] \
      [format "north %.3f um, south %.3f um, at most %.1f um" $north_channel $south_channel [dict get $target max_channel]]
    lassign [dict get $target spine] low high
    check outline.spine [expr {$spine >= $low && $spine <= $high}] [format "spine %.2f um high" $spine]

    # plain channels
    set channel_x0 [[dict get $slices u_slice2] xMax]
    set channel_x1 [[dict get $slices u_slice3] xMin]
    set in_channel 0
    foreach inst $cells {
      set box [$inst getBBox]
      if {[$box xMax] > $channel_x0 && [$box xMin] < $channel_x1
          && ([$box yMin] >= $spine_y1 || [$box yMax] <= $spine_y0)} {
        incr in_channel
      }
    }
    check outline.plain_channels [expr {$in_channel == 0}] "$in_channel cells in the slice channels"

    # result buffers: pipelines 0 and 1 at the west end, 2 and 3 at the east end
    set die_w [$die dx]
    set buffer_ok 1
    set found 0
    foreach macro $macros {
      if {[[$macro getMaster] getName] ne "fakeregfile_64x64"} continue
      incr found
      set box  [$macro getBBox]
      set pipe [number_of $macro]
      set west [expr {$pipe == 0 || $pipe == 1}]
      set in_spine [expr {[$box yMin] >= $spine_y0 && [$box yMax] <= $spine_y1}]
      set at_end [expr {$west ? [$box xMax] < $die_w / 3 : [$box xMin] > 2 * $die_w / 3}]
      set facing [expr {$west ? [pins_on_left $macro] : ![pins_on_left $macro]}]
      if {!($in_spine && $at_end && $facing)} {
        set buffer_ok 0
      }
    }
    check macro.result_buffers [expr {$buffer_ok && $found == 4}] \
      "$found buffers in the spine, pipelines 0-1 west and 2-3 east, pins towards their ports"

    # request port and skid registers of each pipeline near its pin edge
    foreach pipe {0 1 2 3} {
      set pattern [format {^g_port\\?\[%d\\?\]} $pipe]
      set count 0
      set sum_x 0.0
      foreach inst $cells {
        if {[regexp $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
          set box [$inst getBBox]
          incr count
          set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        }
      }
      if {$count == 0} {
        check port.$pipe 0 "no request port registers of pipeline $pipe found"
        continue
      }
      set x [expr {$sum_x / $count}]
      set reach [um [expr {$pipe < 2 ? $x - [$die xMin] : [$die xMax] - $x}]]
      check port.$pipe [expr {$reach <= [dict get $target port_reach]}] \
        [format "%d registers centred %.1f um from the pin edge, at most %.0f um" \
          $count $reach [dict get $target port_reach]]
    }
  }
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set top_index [lsearch $layer_order [dict get $target top_layer]]

set misplaced {}
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
    continue
  }
  set box   [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[lsearch $layer_order $layer] > $top_index} {
    lappend high_pins "$name on $layer"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [expr {[$box yMin] <= [$die yMin] ? "south" :
                  [$box yMax] >= [$die yMax] ? "north" :
                  [$box xMin] <= [$die xMin] ? "west"  :
                  [$box xMax] >= [$die xMax] ? "east"  : "inside"}]

  if {$level eq "src_slice"} {
    if {$edge ne "south"} {
      lappend misplaced "$name on the $edge edge"
    }
    if {$name eq "clk" && [um [expr {[$die xMax] - $x}]] > 6.0} {
      lappend misplaced "clk [format %.2f [um [expr {[$die xMax] - $x}]]] um from the inner corner"
    }
  } elseif {[dict size $slices] == 4} {
    if {[regexp {^(req|res)([0-3])_} $name -> kind pipe]} {
      set want [expr {$pipe < 2 ? "west" : "east"}]
      if {$edge ne $want || $y < $spine_y0 || $y > $spine_y1} {
        lappend misplaced "$name on the $edge edge"
      }
    } elseif {$edge ne "south" || $x < $channel_x0 || $x > $channel_x1} {
      lappend misplaced "$name on the $edge edge, outside the channel mouth"
    }
  }
}
check pins.sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] misplaced [lrange $misplaced 0 4]"
check pins.layers [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] signal pins above [dict get $target top_layer] [lrange $high_pins 0 4]"
set supply_layers [lsort -unique $supply_layers]
check pins.supply [expr {$supply_layers eq [list [dict get $target supply_layer]]}] \
  "supply pins on '$supply_layers'"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# Buffers and inverters that repair put on a chain are looked through.
proc single_stage {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {incr inputs}
    if {[$iterm isOutputSignal]} {incr outputs}
  }
  expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}
}

proc loads_of {net} {
  set loads {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[single_stage $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc source_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set clock_pin [$inst findITerm CLK]
      if {[$inst getMaster] ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
        set next [$clock_pin getNet]
      } elseif {[single_stage $inst]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

set scan_flops [dict create]
set plain_flops {}
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    dict set scan_flops [$inst getName] [source_of [[$inst findITerm CLK] getNet]]
  } elseif {[string match DFF* $master_name] && ![string match DFFASR* $master_name]} {
    lappend plain_flops [$inst getName]
  }
}
check scan.swapped [expr {[llength $plain_flops] == 0 && [dict size $scan_flops] > 0}] \
  "[dict size $scan_flops] scan flip-flops, [llength $plain_flops] plain ones without asynchronous reset"

set off_enable 0
foreach name [dict keys $scan_flops] {
  set enable [[[$block findInst $name] findITerm SE] getNet]
  if {$enable eq "NULL" || [source_of $enable] ne "scan_en"} {
    incr off_enable
  }
}
check scan.enable [expr {$off_enable == 0}] "$off_enable scan flip-flops not driven from scan_en"

# A first synchroniser stage takes its data from a flop of another clock,
# through a few gates at most.
proc first_stage {inst} {
  global scan_flops
  set own [dict get $scan_flops [$inst getName]]
  set pending [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4 && [llength $pending] > 0} {incr depth} {
    set next {}
    foreach net $pending {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[dict exists $scan_flops [$driver getName]]} {
          if {[dict get $scan_flops [$driver getName]] ne $own} {
            return 1
          }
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
  return 0
}

set on_chain [dict create]
dict for {clock chains} [dict get $target scan_chains] {
  foreach port $chains {
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set length 0
    set clocks {}
    set ending ""
    set last ""
    set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
    while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
      set inputs {}
      set outputs {}
      foreach load [loads_of $net] {
        if {[string match *dbBTerm $load]} {
          lappend outputs [$load getName]
        } elseif {[[$load getMTerm] getName] eq "SI"} {
          lappend inputs $load
        }
      }
      if {[llength $inputs] == 0} {
        set ending [expr {"scan_out\[$port\]" in $outputs ? "scan_out\[$port\]" : [lindex $outputs 0]}]
        break
      }
      if {[llength $inputs] > 1} {
        set ending "fork"
        break
      }
      set flop [[lindex $inputs 0] getInst]
      set last $flop
      incr length
      dict incr on_chain [$flop getName]
      lappend clocks [dict get $scan_flops [$flop getName]]
      set net [[$flop findITerm QN] getNet]
    }
    set clocks [lsort -unique $clocks]
    set ok [expr {$ending eq "scan_out\[$port\]" && $length > 0 && $clocks eq [list $clock]
                  && $last ne "" && ![first_stage $last]}]
    check scan.chain_$port $ok "$length flops on '$clocks', ends at '$ending'"
  }
}

set stray 0
set doubled 0
foreach name [dict keys $scan_flops] {
  if {![dict exists $on_chain $name]} {
    incr stray
  } elseif {[dict get $on_chain $name] > 1} {
    incr doubled
  }
}
check scan.coverage [expr {$stray == 0 && $doubled == 0}] \
  "$stray scan flip-flops on no chain, $doubled on more than one"

# chains through the slices, joined at the top
if {$level eq "src_top"} {
  set broken {}
  foreach slice {0 1 2 3} {
    set inst [$block findInst u_slice$slice]
    for {set k 0} {$k < [dict get $target slice_chains]} {incr k} {
      set port [expr {4 * $slice + $k}]
      set scan_in [$block findBTerm "scan_in\[$port\]"]
      set reached {}
      if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
        foreach load [loads_of [$scan_in getNet]] {
          if {[string match *dbITerm $load]} {
            lappend reached "[[$load getInst] getName]/[[$load getMTerm] getName]"
          }
        }
      }
      if {$reached ne [list "u_slice$slice/scan_in\[$k\]"]} {
        lappend broken "scan_in\[$port\]"
      }
      set out_net [[$inst findITerm "scan_out\[$k\]"] getNet]
      set reached {}
      if {$out_net ne "NULL"} {
        foreach load [loads_of $out_net] {
          lappend reached [$load getName]
        }
      }
      if {$reached ne [list "scan_out\[$port\]"]} {
        lappend broken "scan_out\[$port\]"
      }
    }
  }
  check scan.slice_chains [expr {[llength $broken] == 0}] \
    "[expr {16 - [llength $broken] / 2}] of 16 slice chains joined, broken: [lrange $broken 0 5]"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
puts "check_floorplan $level: $checked checks, $failed failed"
if {$failed > 0} {
  exit 1
}
