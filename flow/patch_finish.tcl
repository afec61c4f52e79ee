# =============================================================================
# patch_finish.tcl
# Patched database, its checks and the patch report
# =============================================================================

source flow/load.tcl
source flow/$level/place.tcl
source flow/$level/clock.tcl
source flow/$level/route.tcl
source flow/$level/$::env(PATCH).tcl

read_db $run_dir/13_patch_open.odb
set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set reports $run_dir/reports

# -----------------------------------------------------------------------------
# Routed nets
# -----------------------------------------------------------------------------
# The patch's nets take their wiring from the routed copy, element by
# element, so that the database keeps everything else as the base had it.
proc encode_wiring {net elements} {
  global tech
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength $elements] == 0} {
    return
  }
  set wire    [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach element $elements {
    set words [string map {( " " ) " "} $element]
    set layer [$tech findLayer [lindex $words 0]]
    if {$layer eq "NULL"} {
      error "patch: unknown layer in $element"
    }
    $encoder newPath $layer ROUTED
    set x ""
    set y ""
    set position 1
    while {$position < [llength $words]} {
      set word [lindex $words $position]
      if {$word eq "TAPER"} {
        incr position
      } elseif {$word eq "RECT"} {
        $encoder addRect {*}[lrange $words [expr {$position + 1}] [expr {$position + 4}]]
        incr position 5
      } elseif {[string is integer -strict $word] || $word eq "*"} {
        if {$word ne "*"} { set x $word }
        set next [lindex $words [expr {$position + 1}]]
        if {$next ne "*"} { set y $next }
        $encoder addPoint $x $y
        incr position 2
      } else {
        set via [$tech findVia $word]
        if {$via eq "NULL"} {
          error "patch: unknown via $word"
        }
        $encoder addTechVia $via
        incr position
      }
    }
  }
  $encoder end
}

set routed [open $run_dir/13_patch_route.def]
set names  [split [string trim [read [open $reports/patch_nets.txt]]] "\n"]
set net      ""
set elements {}
set encoded  0
foreach line [split [read $routed] "\n"] {
  set text [string trim $line]
  if {[regexp {^- (\S+)} $text -> name]} {
    set name [string map {\\ ""} $name]
    set net  [expr {$name in $names ? [$block findNet $name] : ""}]
    set elements {}
  } elseif {$net ne "" && [regexp {^(\+ ROUTED|NEW) (.*?)( ;)?$} $text -> lead element]} {
    lappend elements $element
  }
  if {$net ne "" && [string match "*;" $text]} {
    encode_wiring $net $elements
    incr encoded
    set net ""
  }
}
close $routed
if {$encoded != [llength $names]} {
  error "patch: $encoded of [llength $names] nets found in the routed copy"
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_connect
check_supplies
check_placement -verbose

# -----------------------------------------------------------------------------
# Router check
# -----------------------------------------------------------------------------
detailed_route -check_only -output_drc $reports/patch_check.rpt
set check   [open $reports/patch_check.rpt]
set markers [regexp -all -line {^\s*violation type} [read $check]]
close $check
set faults  [check_wiring]

write_db  $run_dir/13_patch.odb
write_def $run_dir/13_patch.def

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------
source flow/patch_timing.tcl
set after [patched_timing 13_patch 2]

set before [dict create]
set listing [open $reports/patch_timing_base.txt]
foreach line [split [string trim [read $listing]] "\n"] {
  dict set before [lindex $line 0] [lrange $line 1 end]
}
close $listing

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
# A spare cell is in use once any of its data inputs has left its cluster's
# tie-low net. Clock and scan pins of the spare flops are always wired.
set used [dict create]
set left [dict create]
set size [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_\d+$} [$inst getName] -> cluster]} {
    continue
  }
  dict incr size $cluster
  set pins {}
  set in_use 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}
        && ![string match spare_*_low [$net getName]]} {
      set in_use 1
    }
  }
  if {$in_use} {
    dict set used [$inst getName] [list [[$inst getMaster] getName] $pins]
  } else {
    dict incr left $cluster
  }
}

set summary [open $reports/patch_summary.txt w]
puts $summary "patch $::env(PATCH) on 12_fill.odb, written as 13_patch.odb"
puts $summary ""
puts $summary [format "%-16s %-24s %s" "spare cell" master "pins"]
dict for {name entry} $used {
  lassign $entry master pins
  puts $summary [format "%-16s %-24s %s" $name $master [join $pins " "]]
}
puts $summary ""
puts $summary [format "%-10s %6s %6s" cluster used left]
foreach cluster [lsort -integer [dict keys $size]] {
  set free [expr {[dict exists $left $cluster] ? [dict get $left $cluster] : 0}]
  puts $summary [format "%-10s %6d %6d" $cluster [expr {[dict get $size $cluster] - $free}] $free]
}
puts $summary ""
puts $summary [format "%-40s %12s %12s" "slack, setup SS / hold FF (ps)" base patched]
dict for {name value} $after {
  puts $summary [format "%-40s %12s %12s" $name [join [dict get $before $name] /] [join $value /]]
}
puts $summary ""
puts $summary [format "%-24s %s" router_markers $markers]
puts $summary [format "%-24s %s" wiring_faults $faults]
close $summary
