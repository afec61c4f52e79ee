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
    lappend held [list $inst $pin [[$iterm getNet] getName]]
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

clock_tree_synthesis \
  -buf_list      $clock_buffers \
  -root_buf      $clock_root_buffer \
  -max_skew      $clock_max_skew \
  -max_sink_slew $clock_max_slew

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Macro clock pins back on the tree
# -----------------------------------------------------------------------------
# Each macro gets a buffer of its own beside its clock pin. A macro clock pin
# loads 25 fF, which would slow any net of the tree that it joined. The
# buffer's input goes on a net of the tree between the original driver and the
# registers, through buffers only, so that no register-group gate lies between
# a macro and its root. The net is chosen for the lead and then moved up or
# down the tree until the measured lead lies in range.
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

proc pin_arrival {name} {
  get_property [get_pins $name] arrival_max_rise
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

set dbu           [[ord::get_db_tech] getDbUnitsPerMicron]
set register_mean [mean_clock_arrival clk $corner]
set target        [expr {$register_mean - $macro_lead}]
lassign $macro_lead_range lead_min lead_max
set macro_buffer  [[ord::get_db] findMaster [lindex $macro_buffer_sizes 2]]
puts [format "clock tree: register mean %.1f ps, macro target %.1f ps" $register_mean $target]

# tree nets near each macro pin, with their driver's arrival
set hung {}
foreach item $held {
  lassign $item inst pin net_name
  set iterm [$inst findITerm $pin]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set options {}
  foreach net [tree_nets [$block findNet $net_name]] {
    lappend options [list $net [reach $net $x $y]]
  }

  set buffer_name "clkmacro_[$inst getId]_$pin"
  set buffer [odb::dbInst_create $block $macro_buffer $buffer_name]
  $buffer setLocation [expr {$x - [$macro_buffer getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${buffer_name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  lappend hung [list $inst $pin $buffer $options]
}
global_connect
detailed_placement

# The buffer and its wires add a delay, first guessed and then measured. A
# pass first resizes the buffer of a macro that misses the range, since the
# levels of the tree lie 30 to 50 ps apart, and moves its input to the nearest
# net whose arrival fits the error seen only where no size is left. The
# register mean is measured again every pass, because the new loads slow the
# nets that they join.
set buffer_delay 55.0
for {set pass 0} {$pass < 12} {incr pass} {
  set moved 0
  foreach entry $hung {
    lassign $entry inst pin buffer options
    set input [$buffer findITerm A]
    set name  "[$inst getName]/$pin"
    if {[$input getNet] eq "NULL"} {
      set want [expr {$target - $buffer_delay}]
    } else {
      set lead [expr {$register_mean - [pin_arrival $name]}]
      if {$lead >= $lead_min && $lead <= $lead_max} continue
      set size [lsearch -exact $macro_buffer_sizes [[$buffer getMaster] getName]]
      set size [expr {$lead < $lead_min ? $size + 1 : $size - 1}]
      if {$size >= 0 && $size < [llength $macro_buffer_sizes]} {
        $buffer swapMaster [[ord::get_db] findMaster [lindex $macro_buffer_sizes $size]]
        incr moved
        continue
      }
      set want [expr {[driver_arrival [$input getNet]] + $target - [pin_arrival $name]}]
    }
    set near ""
    set close ""
    foreach option $options {
      lassign $option net distance
      set arrival [driver_arrival $net]
      if {$arrival eq ""} continue
      set error [expr {abs($arrival - $want)}]
      if {$error <= 12.0 && ($near eq "" || $distance < [lindex $near 0])} {
        set near [list $distance $net]
      }
      if {$close eq "" || $error < [lindex $close 0]} {
        set close [list $error $net]
      }
    }
    set net [lindex [expr {$near ne "" ? $near : $close}] 1]
    if {[$input getNet] ne $net} {
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $net
      $buffer swapMaster $macro_buffer
      incr moved
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set register_mean [mean_clock_arrival clk $corner]
  set target        [expr {$register_mean - $macro_lead}]
  if {$moved == 0} break
}

set report [open $run_dir/reports/cts_macros.txt w]
puts $report [format "%-40s %-5s %-28s %9s %9s" macro pin "tree net" "arrival" "lead"]
set misses 0
foreach entry $hung {
  lassign $entry inst pin buffer
  set arrival [pin_arrival "[$inst getName]/$pin"]
  set lead [expr {$register_mean - $arrival}]
  if {$lead < $lead_min || $lead > $lead_max} {
    incr misses
  }
  puts $report [format "%-40s %-5s %-28s %7.1f ps %6.1f ps" [$inst getName] $pin \
    [[[$buffer findITerm A] getNet] getName] $arrival $lead]
}
close $report
if {$misses > 0} {
  error "$misses macro clock pins lie outside a lead of $lead_min to $lead_max ps, see cts_macros.txt"
}

# -----------------------------------------------------------------------------
# Legal placement and reports
# -----------------------------------------------------------------------------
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
