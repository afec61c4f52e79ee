# =============================================================================
# check_power.tcl
# Standard-cell power of one level over a dump window
# =============================================================================

set level  $::env(LEVEL)
set def    $::env(DEF)
set spef   $::env(SPEF)
set sdc    constraints/$level$::env(GRADE_SUFFIX).func.sdc
set vcd    $::env(VCD)
set scope  $::env(SCOPE)
set begin  $::env(BEGIN_PS)
set end    $::env(END_PS)
set corner TT

set platform $::env(FLOW_HOME)/platforms/asap7

foreach file [list $def $sdc $vcd] {
  if {![file readable $file]} {
    puts "ERROR cannot read $file"
    exit 2
  }
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
if {$level eq "src_top"} {
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_lef $::env(SLICE_LEF)
}

foreach flavour {RVT LVT SLVT} {
  foreach {group release} {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
if {$level eq "src_top"} {
  read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
  read_liberty $::env(SLICE_LIB)
}

read_def $def
set ::clock_tree_built [expr {$spef ne ""}]
read_sdc $sdc

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# Without an extracted SPEF the wires are estimated from placement.
if {$spef ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $spef
  set parasitics "extracted"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# -----------------------------------------------------------------------------
# Activity and power
# -----------------------------------------------------------------------------
source $::env(ACTIVITY_HOOK)
read_window_activity $vcd $scope $begin $end
report_power -highest_power_instances 20

with_output_to_variable annotation {report_activity_annotation}
puts $annotation
set annotated 0
set unannotated 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*vcd\s+(\d+)} $line -> count]} {
    set annotated $count
  }
  if {[regexp {^\s*unannotated\s+(\d+)} $line -> count]} {
    set unannotated $count
  }
}

with_output_to_variable groups {report_power -digits 4}
puts $groups
set found {}
foreach line [split $groups "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
    dict set found $group $watts
  }
}
if {[dict size $found] != 6} {
  puts "ERROR power groups not found in the report"
  exit 2
}
set cells [expr {[dict get $found Total] - [dict get $found Macro] - [dict get $found Pad]}]
puts [format "RESULT %s cells_mw %.4f macro_mw %.4f total_mw %.4f annotated %d unannotated %d parasitics %s window_ps %s %s" \
  $level [expr {1e3 * $cells}] [expr {1e3 * [dict get $found Macro]}] [expr {1e3 * [dict get $found Total]}] \
  $annotated $unannotated [string map {" " _} $parasitics] $begin $end]
