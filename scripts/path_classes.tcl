# =============================================================================
# path_classes.tcl
# Failing setup paths grouped by start and end register
# =============================================================================
# Reads a stage database (DB) with the level's SDC (SDC) at the slow corner and
# writes, for every endpoint with negative setup slack, its worst path's start
# and end, grouped by register name without bit indices. Ports and macro pins
# stand as they are. REPORT names the output file.

source flow/load.tcl
source flow/$level/place.tcl

read_db $::env(DB)
if {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)} {
  read_tree_constraints 0
} else {
  read_sdc $::env(SDC)
}
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Register or port name without bit indices and cell suffixes
proc group_name {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    regsub {\[[0-9]+\]$} $name {} name
    return "port $name"
  }
  regsub {/[^/]+$} $name {} inst
  regsub -all {\$_[A-Z0-9_]+_?$} $inst {} inst
  regsub {\\?\[[0-9]+\\?\]$} $inst {[]} inst
  return $inst
}

set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack]

array set worst {}
array set count {}
foreach end $ends {
  set slack [get_property $end slack]
  set from  [group_name [get_property $end startpoint]]
  set to    [group_name [get_property $end endpoint]]
  set key   "$from -> $to"
  if {![info exists worst($key)]} {
    set worst($key) $slack
    set count($key) 0
  }
  incr count($key)
}

set rows {}
foreach key [array names worst] {
  lappend rows [list $worst($key) $count($key) $key]
}

set report [open $::env(REPORT) w]
puts $report [format "%-10s %s" corner $corner]
puts $report [format "%-10s %d" endpoints [llength $ends]]
puts $report [format "%-10s %.1f ps" wns [sta::worst_slack -max]]
puts $report ""
puts $report [format "%9s %7s  %s" "worst ps" endpoints "start -> end"]
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack number key
  puts $report [format "%9.1f %7d  %s" $slack $number $key]
}
close $report
