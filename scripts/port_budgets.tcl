# =============================================================================
# port_budgets.tcl
# Top's share of each slice boundary path
# =============================================================================
# Reads the routed top (FINAL_DIR) with its SS parasitics and, for each port of
# the slice, gives the worst over the four slices of the part of the period
# that the top takes. An input's part is its arrival at the slice pin, and an
# output's part is the period less the uncertainty less its required time at
# the pin, both counted from the mean clock arrival at the top's registers, as
# the slice's constraints count them. REPORT names the output file.

source flow/load.tcl
source flow/$level/place.tcl

read_db $::env(FINAL_DIR)/$level.odb
read_spef $::env(FINAL_DIR)/${level}_ss.spef
read_tree_constraints 0

set period      [get_property [get_clocks clk] period]
set uncertainty 33.0
set mean        [mean_clock_arrival clk $corner]

proc worst_of {values} {
  set worst {}
  foreach value $values {
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} continue
    if {abs($value) > 1e6} continue
    if {$worst eq "" || $value > $worst} { set worst $value }
  }
  return $worst
}

array set inputs {}
array set outputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "src_slice"} continue
  foreach iterm [$inst getITerms] {
    set port [[$iterm getMTerm] getName]
    if {[$iterm getSigType] in {POWER GROUND} || $port eq "clk"} continue
    regsub {\[[0-9]+\]$} $port {} group
    set pin [get_pins "[$inst getName]/$port"]
    if {[$iterm isInputSignal]} {
      set arrival [worst_of [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]]
      if {$arrival ne ""} { lappend inputs($group) [expr {$arrival - $mean}] }
    } else {
      set arrival [worst_of [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]]
      set slack   [get_property $pin slack_max]
      if {$arrival ne "" && $slack ne "" && $slack ne "INF" && abs($slack) < 1e6} {
        set required [expr {$arrival + $slack}]
        lappend outputs($group) [expr {$period - $uncertainty - ($required - $mean)}]
      }
    }
  }
}

set report [open $::env(REPORT) w]
puts $report [format "%-12s %.1f ps" period $period]
puts $report [format "%-12s %.1f ps at %s" "mean clock" $mean $corner]
puts $report ""
puts $report [format "%-14s %-6s %10s %6s" port dir "top's part" pins]
foreach group [lsort [array names inputs]] {
  puts $report [format "%-14s %-6s %7.1f ps %6d" $group in [worst_of $inputs($group)] [llength $inputs($group)]]
}
foreach group [lsort [array names outputs]] {
  puts $report [format "%-14s %-6s %7.1f ps %6d" $group out [worst_of $outputs($group)] [llength $outputs($group)]]
}
close $report
