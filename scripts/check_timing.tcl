# =============================================================================
# check_timing.tcl
# Flat setup and hold of one level, mode and corner
# =============================================================================

set level   $::env(LEVEL)
set mode    $::env(MODE)
set corner  $::env(CORNER)
set netlist $::env(NETLIST)
set spef    $::env(SPEF)
set sdc     constraints/$level$::env(GRADE_SUFFIX).$mode.sdc

set platform $::env(FLOW_HOME)/platforms/asap7

foreach file [concat $netlist $sdc] {
  if {![file readable $file]} {
    puts "ERROR cannot read $file"
    exit 2
  }
}

# -----------------------------------------------------------------------------
# Libraries of the corner
# -----------------------------------------------------------------------------
# Releases are named, since the kit holds a second FF release of SIMPLE RVT.
foreach flavour {RVT LVT SLVT} {
  foreach {group release} {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
# The macros ship a typical view only, which the SDC derates.
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# -----------------------------------------------------------------------------
# Netlists and parasitics
# -----------------------------------------------------------------------------
# At the top, every slice instance takes the slice's own routed netlist in place
# of its timing view, so that paths run through the partition boundary.
foreach file $netlist {
  read_verilog $file
}
link_design $level

set instances {}
if {$level eq "src_top"} {
  foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
    set inst [get_cells -quiet $name]
    if {[llength $inst] != 1 || [get_property $inst ref_name] ne "src_slice"} {
      puts "ERROR no slice instance $name"
      exit 2
    }
    lappend instances $name
  }
}

set parasitics "none"
if {$spef ne ""} {
  foreach file $spef {
    if {![file readable $file]} {
      puts "ERROR cannot read $file"
      exit 2
    }
  }
  read_spef [lindex $spef 0]
  foreach inst $instances {
    read_spef -path $inst [lindex $spef 1]
  }
}

# The port budgets count from the mean clock arrival once a tree is built.
set ::clock_tree_built [expr {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)}]
read_sdc $sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout cap slew}
report_checks -path_delay min

# Drivers whose nets have no parasitics, or only part of them. A driver that
# loads nothing, such as a spare gate's output, has no wire to extract and
# times nothing, so it is counted apart.
set missing  0
set partial  0
set unloaded 0
if {$spef ne ""} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
  set section [lindex [regexp -inline {Found \d+ unannotated drivers\.(.*?)Found \d+ partially} $annotation] 1]
  foreach name [split [string trim $section] "\n"] {
    set name [string trim $name]
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      incr missing
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || ([llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 0
        && [llength [get_ports -quiet -of_objects $net]] == 0)} {
      incr unloaded
    } else {
      incr missing
    }
  }
  set parasitics "extracted,_unannotated_drivers_${missing},_partial_${partial},_unloaded_${unloaded}"
}

puts [format "RESULT %s %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f parasitics %s clocks %s" \
  $level $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $parasitics \
  [expr {$::clock_tree_built ? "propagated" : "ideal"}]]
