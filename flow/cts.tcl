# =============================================================================
# cts.tcl
# Clock tree, with the macros hung on it afterwards
# =============================================================================

source flow/load.tcl
source flow/$level/place.tcl
source flow/$level/clock.tcl

read_db $run_dir/7_detail_place.odb
read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform estimates clock wires at 51 ohm/um, the M5 that they mostly
# take has 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Macro clock pins off the tree
# -----------------------------------------------------------------------------
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers. They are taken off and hung on the register tree
# below, at the lead that their hold and read paths need.
set held {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_macros} continue
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]

    # A macro behind a clock gate of its own keeps it: the gate leaves the
    # tree in its place, and is hung on it with the macro's lead.
    set gate ""
    if {[llength [$net getITerms]] == 2} {
      foreach other [$net getITerms] {
        set driver [$other getInst]
        if {[$other isOutputSignal] && [string match ICG* [[$driver getMaster] getName]]} {
          set gate $driver
        }
      }
    }
    if {$gate ne ""} {
      set gate_clock [$gate findITerm CLK]
      lappend held [list $inst $pin [[$gate_clock getNet] getName] $gate]
      $gate_clock disconnect
    } else {
      lappend held [list $inst $pin [$net getName] ""]
    }
    $iterm disconnect
  }
}
puts "clock tree: [llength $held] macro clock pins held off the tree"

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------
set buffer_file [open [file join [file dirname $::env(DONT_USE_FILE)] clock_buffers.txt]]
set clock_buffers [split [string trim [read $buffer_file]] "\n"]
close $buffer_file
if {[info exists clock_tree_buffers]} {
  foreach cell $clock_tree_buffers {
    if {$cell ni $clock_buffers} {
      error "$cell is not an approved clock buffer"
    }
  }
  set clock_buffers $clock_tree_buffers
}

clock_tree_synthesis \
  -buf_list      $clock_buffers \
  -root_buf      $clock_root_buffer \
  -max_skew      $clock_max_skew \
  -max_sink_slew $clock_max_slew

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if {[info exists clock_padding_masters]} {
  pad_clock_cells
  align_clock_cells
  detailed_placement
}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Macro clock pins back on the tree
# -----------------------------------------------------------------------------
# Each macro gets a buffer of its own beside its clock pin. A macro clock pin
# loads 25 fF, which would slow any net of the tree that it joined. The
# buffer's input goes on a net of the tree between the original driver and the
# registers, through buffers only, so that no register-group gate lies between
# a macro and its root. The levels of the tree lie 30 to 50 ps apart, so the
# nearest nets of a fitting arrival are each tried with a few buffer sizes, and
# the one whose measured lead lies closest to the aim is kept.
proc tree_nets {net} {
  set found   [list $net]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set next {}
    foreach net $pending {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend found $output
          lappend next  $output
        }
      }
    }
    set pending $next
  }
  return $found
}

# Early or late rising arrival at one corner. With several corners loaded
# the pin's properties give the extremes over all of them, so the corner's own
# figure is read from its arrival report.
proc corner_arrival {name corner side} {
  if {[llength $::corners] == 1} {
    return [get_property [get_pins $name] arrival_${side}_rise]
  }
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $name]]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no rising clock arrival at $name for $corner"
  }
  expr {$side eq "min" ? $early : $late}
}

proc pin_arrival {name} {
  corner_arrival $name $::corner max
}

proc driver_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}

# Shortest distance from a point to a pin of the net, in database units.
proc reach {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# -----------------------------------------------------------------------------
# Partition clock pins against the registers
# -----------------------------------------------------------------------------
# The tree builder balances a partition by the latest sink of its timing view,
# which lies after the partition's mean register. Each partition clock pin is
# hung anew on a buffer of its own, on the tree net and buffer size that bring
# the pin's arrival plus the partition's own mean insertion closest to the
# register mean, shifted by the level's offset. Arrivals are taken midway
# between early and late, as the register mean is. With several aiming
# corners the tap with the smallest miss at its worst corner is kept.
proc middle_arrival {name view} {
  expr {([corner_arrival $name $view min] + [corner_arrival $name $view max]) / 2}
}

proc partition_tap {inst pin buffer ranked targets} {
  global partition_buffer_sizes
  set input [$buffer findITerm A]
  set best ""
  foreach item $ranked {
    set net [lindex $item 1]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    foreach size $partition_buffer_sizes {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set miss 0.0
      dict for {view target} $targets {
        set miss [expr {max($miss, abs([middle_arrival "[$inst getName]/$pin" $view] - $target))}]
      }
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $net $size]
      }
    }
  }
  lassign $best miss net size
  $input disconnect
  $input connect $net
  $buffer swapMaster [[ord::get_db] findMaster $size]
}

# Rounds of taps, each measured on legal places: the new buffers load the
# nets that they tap, which moves the registers too.
proc aim_partitions {rounds} {
  global block partitions partition_corners partition_insertion partition_offset partition_clock_pin macro_tries
  set root [[$block findBTerm clk] getNet]
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set targets {}
    foreach view $partition_corners {
      set register_mean [mean_clock_arrival clk $view]
      dict set targets $view [expr {$register_mean + $partition_offset - [dict get $partition_insertion $view]}]
      puts [format "clock tree: %s register mean %.1f ps, partition pin target %.1f ps" $view $register_mean \
        [dict get $targets $view]]
    }
    set target [dict get $targets [lindex $partition_corners 0]]
    foreach entry $partitions {
      lassign $entry inst buffer x y
      set bands [dict create]
      foreach net [tree_nets $root] {
        set arrival [driver_arrival $net]
        if {$arrival eq "" || [string match clkpartition_* [$net getName]]} continue
        if {$arrival <= $target - 5 && $arrival >= $target - 110} {
          dict lappend bands [expr {int(($target - $arrival) / 20)}] [list [reach $net $x $y] $net]
        }
      }
      set ranked {}
      dict for {band nets} $bands {
        lappend ranked {*}[lrange [lsort -integer -index 0 $nets] 0 [expr {$macro_tries - 1}]]
      }
      if {[llength $ranked] == 0} {
        error "no tree net arrives in time for [$inst getName]/$partition_clock_pin"
      }
      partition_tap $inst $partition_clock_pin $buffer $ranked $targets
    }
    adopt_region_cells
    detailed_placement
  }
}

proc report_partitions {} {
  global partitions partition_corners partition_insertion partition_offset partition_clock_pin
  estimate_parasitics -placement
  foreach view $partition_corners {
    set register_mean [mean_clock_arrival clk $view]
    foreach entry $partitions {
      lassign $entry inst buffer
      set arrival [middle_arrival "[$inst getName]/$partition_clock_pin" $view]
      puts [format "clock tree: %s %s/%s %.1f ps on %s, registers %.1f ps against %.1f ps" $view [$inst getName] \
        $partition_clock_pin $arrival [[[$buffer findITerm A] getNet] getName] \
        [expr {$arrival + [dict get $partition_insertion $view]}] [expr {$register_mean + $partition_offset}]]
    }
  }
}

if {[info exists partition_masters]} {
  foreach view $partition_corners {
    if {$view ni $corners} {
      error "partition corner $view is not loaded, corners are $corners"
    }
  }

  # The partition's mean register behind its clock pin, which its view
  # session measures on the routed partition at each corner
  set partition_insertion {}
  foreach view $partition_corners {
    set insertion_file [open $::env(ABSTRACT_DIR)/${partition_masters}_[string tolower $view].insertion]
    dict set partition_insertion $view [string trim [read $insertion_file]]
    close $insertion_file
  }

  set root [[$block findBTerm clk] getNet]
  set instances {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $partition_masters} {
      lappend instances $inst
    }
  }
  set partitions {}
  foreach inst $instances {
    set iterm [$inst findITerm $partition_clock_pin]

    # The pin leaves its net, and buffers left without a load go with it.
    set net [$iterm getNet]
    $iterm disconnect
    while {$net ne "NULL" && $net ne $root && [llength [$net getITerms]] == 1} {
      set driver [[lindex [$net getITerms] 0] getInst]
      set upper [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $upper
    }

    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set buffer_name "clkpartition_[$inst getName]_$partition_clock_pin"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $partition_buffer_sizes 0]] $buffer_name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${buffer_name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    global_connect
    lappend partitions [list $inst $buffer $x $y]
  }

  adopt_region_cells
  detailed_placement
  aim_partitions 3
  report_partitions
}

# -----------------------------------------------------------------------------
# Macro clock pins hung on the balanced tree
# -----------------------------------------------------------------------------
set register_mean [mean_clock_arrival clk $corner]
set target        [expr {$register_mean - $macro_lead}]
lassign $macro_lead_range lead_min lead_max
puts [format "clock tree: register mean %.1f ps, macro target %.1f ps" $register_mean $target]

set hung {}
foreach item $held {
  lassign $item inst pin net_name gate
  set iterm   [$inst findITerm $pin]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # The nearest nets in each band of 20 ps of arrival, early enough to leave
  # room for the buffer.
  set bands [dict create]
  foreach net [tree_nets [$block findNet $net_name]] {
    set arrival [driver_arrival $net]
    if {$arrival ne "" && $arrival >= $target - $macro_reach && $arrival <= $target - 5} {
      dict lappend bands [expr {int(($target - $arrival) / 20)}] [list [reach $net $x $y] $net]
    }
  }
  set ranked {}
  dict for {band nets} $bands {
    lappend ranked {*}[lrange [lsort -integer -index 0 $nets] 0 [expr {$macro_tries - 1}]]
  }
  if {[llength $ranked] == 0} {
    error "no tree net behind $net_name arrives in time for [$inst getName]/$pin"
  }

  set buffer_name "clkmacro_[$inst getId]_$pin"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $macro_buffer_sizes 0]] $buffer_name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${buffer_name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $iterm connect $output

  # A gated macro's buffer hangs on the gate, which moves beside it and takes
  # the tap.
  set tap [$buffer findITerm A]
  if {$gate ne ""} {
    [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
    $gate setLocation $x $y
    set tap [$gate findITerm CLK]
  }
  global_connect

  lappend hung [list $inst $pin $buffer $ranked $tap $x $y]
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}

# A gated macro's gate and buffer are also tried at the driver of the tap and
# halfway to it, so that the buffer and not the gate drives the wire to a far
# tap.
proc best_tap {inst pin buffer ranked input x y} {
  global macro_buffer_sizes macro_lead register_mean
  set gate  [$input getInst]
  set gated [expr {[$gate getName] ne [$buffer getName]}]
  set best  ""
  foreach item $ranked {
    set net [lindex $item 1]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
    set places [list ""]
    if {$gated} {
      lassign [driver_place $net] driver_x driver_y
      set places [list [list $x $y] [list [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]] \
                    [list $driver_x $driver_y]]
    }
    foreach place $places {
      if {$gated} {
        lassign $place place_x place_y
        $buffer setLocation $place_x $place_y
        $gate setLocation $place_x $place_y
      }
      foreach size $macro_buffer_sizes {
        $buffer swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set lead [expr {$register_mean - [pin_arrival "[$inst getName]/$pin"]}]
        set miss [expr {abs($lead - $macro_lead)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
          set best [list $miss $net $size $place]
        }
      }
    }
  }
  lassign $best miss net size place
  $input disconnect
  $input connect $net
  $buffer swapMaster [[ord::get_db] findMaster $size]
  if {$gated} {
    lassign $place place_x place_y
    $buffer setLocation $place_x $place_y
    $gate setLocation $place_x $place_y
  }
}

# In the 1 GHz grade the gates and buffers go to legal places first, since a
# gate moved from the SRAM's halo lands some microns away.
if {$grade eq "1g"} {
  adopt_region_cells
  detailed_placement
}

foreach entry $hung {
  best_tap {*}$entry
}

if {[info exists partition_masters] && $partition_rounds_after_macros > 0} {
  adopt_region_cells
  detailed_placement
  aim_partitions $partition_rounds_after_macros
  report_partitions
}

# Further rounds take the macros that the loads of later ones, or the
# legalisation, pushed out of range: one in the 900 MHz grade, up to three in
# the 1 GHz grade.
set retap_rounds [expr {$grade eq "1g" ? 3 : 1}]
for {set round 0} {$round < $retap_rounds} {incr round} {
  adopt_region_cells
  detailed_placement
  estimate_parasitics -placement
  set register_mean [mean_clock_arrival clk $corner]
  set outside 0
  foreach entry $hung {
    lassign $entry inst pin
    set lead [expr {$register_mean - [pin_arrival "[$inst getName]/$pin"]}]
    if {$lead < $lead_min || $lead > $lead_max} {
      best_tap {*}$entry
      incr outside
    }
  }
  if {$outside == 0} break
}
adopt_region_cells
detailed_placement
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk $corner]

set report [open $run_dir/reports/cts_macros.txt w]
puts $report [format "%-40s %-5s %-28s %9s %9s" macro pin "tree net" "arrival" "lead"]
set misses 0
foreach entry $hung {
  lassign $entry inst pin buffer ranked tap
  set arrival [pin_arrival "[$inst getName]/$pin"]
  set lead [expr {$register_mean - $arrival}]
  if {$lead < $lead_min || $lead > $lead_max} {
    incr misses
  }
  puts $report [format "%-40s %-5s %-28s %7.1f ps %6.1f ps" [$inst getName] $pin \
    [[$tap getNet] getName] $arrival $lead]
}
close $report
if {$misses > 0} {
  error "$misses macro clock pins lie outside a lead of $lead_min to $lead_max ps, see cts_macros.txt"
}

# -----------------------------------------------------------------------------
# Legal placement and reports
# -----------------------------------------------------------------------------
adopt_region_cells
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
set reports $run_dir/reports
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_latency -digits 1 > $reports/cts_latency.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/cts_hold.txt
puts [format "clock tree: wns %.1f ps, hold wns %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

write_db $run_dir/8_cts.odb
