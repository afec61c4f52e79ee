# =============================================================================
# report_clocks.tcl
# Clock insertion delay and skew per level, one corner
# =============================================================================

set level        $::env(LEVEL)
set corner       $::env(CORNER)
set netlist      $::env(NETLIST)
set spef         $::env(SPEF)
set sdc          $::env(SDC)
set offset_limit $::env(LIMIT)
set shift_limit  $::env(SHIFT_LIMIT)
set out          $::env(OUT)

set platform $::env(FLOW_HOME)/platforms/asap7
set views    [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : ""}]

foreach file [concat $netlist $spef $sdc $views] {
  if {![file readable $file]} {
    puts "ERROR cannot read $file"
    exit 2
  }
}

# -----------------------------------------------------------------------------
# Libraries of the corner
# -----------------------------------------------------------------------------
foreach flavour {RVT LVT SLVT} {
  foreach {group release} {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# -----------------------------------------------------------------------------
# Flat netlist and parasitics
# -----------------------------------------------------------------------------
# Every partition instance takes the partition's routed netlist, so that its
# own tree hangs below the top's.
foreach file $netlist {
  read_verilog $file
}
link_design $level

set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical]} {
    lappend partitions [get_full_name $cell]
  }
}
set partitions [lsort $partitions]
if {[llength $partitions] == 0} {
  puts "ERROR no partition instance in $level"
  exit 2
}

if {[llength $spef] > 0} {
  read_spef [lindex $spef 0]
  foreach inst $partitions {
    read_spef -path $inst [lindex $spef 1]
  }
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Clock arrival at each sink
# -----------------------------------------------------------------------------
# A sink's arrival is the rising edge at its clock pin, midway between early
# and late, as the port budgets take it. Clock gates pass the clock on and are
# no sinks. Memories and other cells without flip-flops of their own are kept
# apart from the registers, since the port budgets leave them out.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || $early eq "INF" || $late eq "-INF"} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc owner {name} {
  foreach part $::partitions {
    if {[string first "$part/" $name] == 0} {
      return $part
    }
  }
  return $::level
}

set groups [concat [list $level] $partitions]
foreach group $groups {
  set registers($group) {}
  set macros($group)    {}
}

set untimed 0
foreach pin [all_registers -rise_clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set model [get_lib_cells -of_objects $cell]
  if {[get_property $model is_memory] || ![get_property $model is_sequential]} {
    set kind macros
  } else {
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {$gate} continue
    set kind registers
  }
  set time [arrival $pin]
  if {$time eq ""} {
    incr untimed
    continue
  }
  set name [get_full_name $pin]
  lappend ${kind}([owner $name]) [list $time $name]
}

proc summary {items} {
  set times [lmap item $items {lindex $item 0}]
  set count [llength $times]
  if {$count == 0} {
    return {0 0 0 0}
  }
  list $count [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / $count}] \
    [tcl::mathfunc::max {*}$times]
}

# -----------------------------------------------------------------------------
# Insertion delay of the partitions' timing views
# -----------------------------------------------------------------------------
# The first value of the rising clock_tree_path tables, at the sharpest slew.
proc view_insertion {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set found {}
  foreach type {min max} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE_clock_tree_path;\s*cell_rise\([^)]*\)\s*.\s*values\("([0-9.]+)}]
    if {![regexp $pattern $text -> value]} {
      return ""
    }
    lappend found $value
  }
  return $found
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
file mkdir [file dirname $out]
set report [open $out w]
puts $report "Clock insertion delay and skew, $level, corner $corner, clock clk (ps)"
puts $report "Netlists:   $netlist"
puts $report "Parasitics: [expr {[llength $spef] ? $spef : "none"}]"
puts $report ""

set failed {}
set all {}
puts $report [format "%-12s %-10s %7s %9s %9s %9s %9s %9s" Level Sinks Count Min Mean Max Skew Lead]
foreach group $groups {
  foreach kind {registers macros} {
    set items [set ${kind}($group)]
    lassign [summary $items] count low mean high
    if {$kind eq "registers"} {
      set mean_of($group) $mean
      set all [concat $all $items]
      if {$count == 0} {
        lappend failed "$group has no timed registers"
      }
    }
    if {$count == 0 && $kind eq "macros"} continue
    set lead [expr {$kind eq "macros" ? [format %.1f [expr {$mean_of($group) - $mean}]] : ""}]
    puts $report [format "%-12s %-10s %7d %9.1f %9.1f %9.1f %9.1f %9s" $group $kind $count $low $mean $high \
      [expr {$high - $low}] $lead]
  }
}
lassign [summary $all] count low overall high
puts $report [format "%-12s %-10s %7d %9.1f %9.1f %9.1f %9.1f %9s" all registers $count $low $overall $high \
  [expr {$high - $low}] ""]
puts $report ""

# Each partition's registers against the top's. The port budgets count from
# the mean of whatever registers a session sees, so the top alone and the
# flat design agree on them only where these offsets are small.
set top_mean $mean_of($level)
set view_values [expr {$views ne "" ? [view_insertion $views] : ""}]
if {$views ne "" && $view_values eq ""} {
  lappend failed "no clock_tree_path tables in $views"
}
puts $report [format "%-12s %9s %9s %9s %9s %9s" Partition "Pin" "Inside" "View min" "View max" "Offset"]
set worst 0.0
foreach part $partitions {
  set pin [get_pins $part/clk]
  set pin_time [arrival $pin]
  if {$pin_time eq ""} {
    lappend failed "$part/clk has no clock arrival"
    continue
  }
  set inside [expr {$mean_of($part) - $pin_time}]
  set offset [expr {$mean_of($part) - $top_mean}]
  lassign [expr {$view_values ne "" ? $view_values : {- -}}] view_min view_max
  puts $report [format "%-12s %9.1f %9.1f %9s %9s %+9.1f" $part $pin_time $inside $view_min $view_max $offset]
  if {abs($offset) > abs($worst)} {
    set worst $offset
  }
  if {abs($offset) > $offset_limit} {
    lappend failed [format "%s registers %+.1f ps from the top's" $part $offset]
  }
}
set shift [expr {$overall - $top_mean}]
puts $report ""
puts $report [format "Mean over all registers %.1f ps, %+.1f ps from the top's own mean %.1f ps" \
  $overall $shift $top_mean]
puts $report [format "Limits: %.1f ps on a partition's offset, %.1f ps on the mean over all registers" \
  $offset_limit $shift_limit]
if {abs($shift) > $shift_limit} {
  lappend failed [format "mean over all registers %+.1f ps from the top's" $shift]
}
if {$untimed > 0} {
  puts $report "$untimed clock pins without a clock arrival"
  lappend failed "$untimed clock pins untimed"
}

# The sinks furthest from the mean at each level
puts $report ""
puts $report "Earliest and latest sinks"
foreach group $groups {
  foreach kind {registers macros} {
    set items [lsort -real -index 0 [set ${kind}($group)]]
    if {[llength $items] == 0} continue
    foreach item [list [lindex $items 0] [lindex $items end]] {
      puts $report [format "  %-12s %-10s %9.1f  %s" $group $kind {*}$item]
    }
  }
}
close $report

set verdict [expr {[llength $failed] ? "FAIL" : "PASS"}]
set detail [format "worst partition offset %+.1f ps, all-register mean %+.1f ps from the top's" $worst $shift]
if {[llength $failed]} {
  append detail ": [join $failed {; }]"
}
puts "CLOCKS $level $corner $verdict $detail"
