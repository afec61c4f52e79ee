# =============================================================================
# load.tcl
# Technology, cell views and parasitics per corner
# =============================================================================

set_thread_count $::env(THREADS)

set level     $::env(LEVEL)
set run_dir   $::env(PNR_DIR)

# Speed grade: 900 (900 MHz) or 1g (1 GHz), whose settings follow those of
# the 900 MHz grade in each level's settings files
set grade     [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : "900"}]

# CORNERS names several corners for the stages after the tree, which repair
# setup at SS and hold at FF in one session. The first one is reported.
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
} elseif {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
} else {
  set corners SS
}
set corner    [lindex $corners 0]

source flow/lef.tcl

# -----------------------------------------------------------------------------
# Timing views
# -----------------------------------------------------------------------------
# The macros ship one typical view, which is read at every corner and
# derated in the SDC.
proc read_corner_liberty {file view} {
  if {[llength $::corners] > 1} {
    read_liberty -corner $view $file
  } else {
    read_liberty $file
  }
}

if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach view $corners {
  foreach flavour {RVT LVT SLVT} {
    # The FF corner also ships a later SIMPLE library, which is not the one
    # that the platform and sign-off read.
    foreach {group release} {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122} {
      read_corner_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${view}_nldm_$release.lib.gz $view
    }
    read_corner_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${view}_nldm_220123.lib $view
  }
  read_corner_liberty $platform/lib/NLDM/fakeram_256x64.lib $view
  if {$level eq "src_top"} {
    read_corner_liberty $platform/lib/NLDM/fakeregfile_64x64.lib $view
    read_corner_liberty $::env(ABSTRACT_DIR)/src_slice_[string tolower $view].lib $view
  }
}

# -----------------------------------------------------------------------------
# Approved cell list
# -----------------------------------------------------------------------------
set dont_use {}
set list_file [open $::env(DONT_USE_FILE)]
foreach line [split [read $list_file] "\n"] {
  set pattern [string trim $line]
  if {$pattern ne "" && ![string match "#*" $pattern]} {
    lappend dont_use $pattern
  }
}
close $list_file
if {[llength $dont_use] == 0} {
  error "approved cell list $::env(DONT_USE_FILE) is empty"
}
# The x1p5 gates are approved but kept out of synthesis, as the platform does,
# because their pins crowd M1. Repair must not bring them back.
lappend dont_use *x1p*_ASAP7_75t_*
set_dont_use $dont_use

# -----------------------------------------------------------------------------
# Wire parasitics
# -----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the grid analysis.
# These are the kit's extraction values for the two power-only layers.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# -----------------------------------------------------------------------------
# Supply connections
# -----------------------------------------------------------------------------
# Stops the stage when any cell, new buffers included, has a supply pin on no
# net after global_connect.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        set example "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins unconnected, such as $example"
  }
}

# -----------------------------------------------------------------------------
# Router settings
# -----------------------------------------------------------------------------
# Settings that only the router understands stand with the tool commands. A
# stage calls its hook by name, and a stage without one does nothing.
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
proc run_hook {stage} {
  if {[info commands hook_$stage] ne ""} {
    hook_$stage
  }
}

# -----------------------------------------------------------------------------
# New cells inside regions
# -----------------------------------------------------------------------------
# Tree, repair and hold buffers join no region, so legalisation pushes those
# that land inside one out to its edge. In the 1 GHz slice the tree's leaves
# for the mouth registers piled up in the row under each mouth region, and
# that row read the worst static drop. Cells that lie inside a region when
# they are legalised join it.
proc adopt_region_cells {} {
  global grade
  if {$grade ne "1g"} {
    return 0
  }
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    lassign [$inst getLocation] x y

    # The tree builder places a leaf outside the region, beside it: a leaf
    # whose loads are all members of one region moves to their centre and
    # joins it.
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      set regions {}
      set sinks 0
      set sum_x 0
      set sum_y 0
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        incr sinks
        lappend regions [$sink getRegion]
        lassign [$sink getLocation] sink_x sink_y
        incr sum_x $sink_x
        incr sum_y $sink_y
      }
      if {$sinks > 0 && [lindex $regions 0] ne "NULL" && [llength [lsort -unique $regions]] == 1} {
        set x [expr {$sum_x / $sinks}]
        set y [expr {$sum_y / $sinks}]
        $inst setLocation $x $y
      }
    }

    foreach item $boxes {
      lassign $item region x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $region addInst $inst
        incr adopted
        break
      }
    }
  }
  if {$adopted > 0} {
    puts "regions: $adopted new cells joined the region they lie in"
  }
  return $adopted
}

# -----------------------------------------------------------------------------
# Constraints behind the tree
# -----------------------------------------------------------------------------
# The port budgets count from the mean register arrival once the tree is
# built, so the SDC is read with the flag set. The functional SDC holds
# scan_en at 0. For repair the enable is freed, so that the stitched shift
# paths get hold repair, and its own setup is left out, because shift runs at
# 100 MHz and sign-off times it in a mode of its own.
# Large clock buffers and gates keep free sites on both sides in every placement
# behind the tree, so that no stretch of rail between two straps feeds several
# of them at once. The level's clock settings name the masters.
proc pad_clock_cells {} {
  if {[info exists ::clock_padding_masters]} {
    set_placement_padding -masters $::clock_padding_masters \
      -left $::clock_padding_sites -right $::clock_padding_sites
  }
}

# Each of these cells is then moved under the nearest supply strap of the
# lowest strap layer, where its current has the shortest way up from the rails.
proc align_clock_cells {} {
  set block  [ord::get_db_block]
  set site   [[lindex [$block getRows] 0] getSite]
  set step   [$site getWidth]
  set straps {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] eq $::clock_strap_layer && [$box getDX] < [$box getDY]} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set straps [lsort -integer -unique $straps]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::clock_padding_masters || [$inst isFixed]} continue
    set box    [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set best   ""
    foreach strap $straps {
      if {$best eq "" || abs($strap - $centre) < abs($best - $centre)} {
        set best $strap
      }
    }
    set x [expr {[$box xMin] + (($best - $centre) / $step) * $step}]
    $inst setLocation $x [$box yMin]
    incr moved
  }
  puts "clock cells: $moved moved under the $::clock_strap_layer supply straps"
}

proc read_tree_constraints {{free_scan_enable 1}} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  pad_clock_cells
  if {$free_scan_enable} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
  }
}
