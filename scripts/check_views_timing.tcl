# =============================================================================
# check_views_timing.tcl
# Boundary slacks of a level, by its timing view or flat
# =============================================================================

set level   $::env(LEVEL)
set kind    $::env(KIND)
set mode    $::env(MODE)
set corner  $::env(CORNER)
set views   $::env(VIEWS)
set out     $::env(OUT)

set view_corner [string tolower $corner]
set platform $::env(FLOW_HOME)/platforms/asap7

proc need {file} {
  if {![file readable $file]} {
    puts "ERROR cannot read $file"
    exit 2
  }
  return $file
}

# -----------------------------------------------------------------------------
# Libraries of the corner
# -----------------------------------------------------------------------------
# Releases are named, since the kit holds a second FF release of SIMPLE RVT.
foreach flavour {RVT LVT SLVT} {
  foreach {group release} {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122} {
    read_liberty [need $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib.gz]
  }
  read_liberty [need $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib]
}
read_liberty [need $platform/lib/NLDM/fakeram_256x64.lib]
read_liberty [need $platform/lib/NLDM/fakeregfile_64x64.lib]

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
# The slice's view is judged where the top uses it: the top's routed netlist
# and parasitics with each slice as its view, or flat with each slice as its
# routed netlist and parasitics. The budgets of the top count from the
# register pin of the hand-off SDC in both.
#
# The top's view is judged in a frame that holds the top as one cell, against
# the flat top. Its register pins are gone in the frame, so both sessions take
# the budgets from the clock port there.
set top_netlist [need $views/src_top/src_top.v]
set top_spef    [need $views/src_top/src_top_$view_corner.spef]
set slices      {u_slice0 u_slice1 u_slice2 u_slice3}
set frame       0

if {$kind eq "flat"} {
  read_verilog $top_netlist
  read_verilog [need $views/src_slice/src_slice.v]
  link_design src_top
  read_spef $top_spef
  set slice_spef [need $views/src_slice/src_slice_$view_corner.spef]
  foreach inst $slices {
    read_spef -path $inst $slice_spef
  }
} elseif {$level eq "src_slice"} {
  read_liberty [need $views/src_slice/src_slice_${mode}_$view_corner.lib]
  read_verilog $top_netlist
  link_design src_top
  read_spef $top_spef
} else {
  read_liberty [need $views/src_top/src_top_${mode}_$view_corner.lib]

  # Frame with the ports of the routed top, each wired to the cell's pin
  set input [open $top_netlist]
  set header {}
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;\s]+)\s*;} $line -> direction range name]} {
      lappend header [list $direction $range $name]
    }
    if {[regexp {^\s*wire\s} $line]} break
  }
  close $input
  if {[llength $header] == 0} {
    puts "ERROR no ports read from $top_netlist"
    exit 2
  }
  set text "module src_top_frame ([join [lmap port $header {lindex $port 2}] {, }]);\n"
  foreach port $header {
    lassign $port direction range name
    append text "  $direction $range $name;\n"
  }
  append text "  src_top u_top ([join [lmap port $header {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);\n"
  append text "endmodule\n"
  set frame_file $out/src_top_frame.v
  set output [open $frame_file w]
  puts -nonewline $output $text
  close $output
  read_verilog $frame_file
  link_design src_top_frame
  set frame 1
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
if {$level eq "src_slice"} {
  read_sdc [need $views/src_top/src_top_$mode.sdc]
} else {
  # The top's view was written with the ports undriven, and both sessions
  # leave them so. A driver on a port sees the view's lumped pin load, where
  # flat timing sees the resistance of the wire behind it, so the two would
  # differ by the driver and not by the view.
  set input [open [need constraints/src_top$::env(GRADE_SUFFIX).$mode.sdc]]
  set text [read $input]
  close $input
  set count [regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text]
  if {$count == 0} {
    puts "ERROR no set_driving_cell in constraints/src_top$::env(GRADE_SUFFIX).$mode.sdc"
    exit 2
  }
  set sdc $out/src_top_${mode}_${kind}.sdc
  set output [open $sdc w]
  puts -nonewline $output $text
  close $output
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 0
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# An integrator's own constraints on the view's cell, such as its derates.
# Flat timing has no such cell and takes none of them.
if {$kind eq "view" && $::env(VIEW_CONSTRAINTS) ne ""} {
  read_sdc [need $::env(VIEW_CONSTRAINTS)]
}

# -----------------------------------------------------------------------------
# Boundary slacks
# -----------------------------------------------------------------------------
# Worst setup and hold slack of the paths through each boundary pin. Slice
# pins at the top for the slice's view, the top's ports for the top's.
if {$level eq "src_slice"} {
  set pins {}
  foreach inst $slices {
    foreach pin [get_pins $inst/*] {
      set name [get_property $pin lib_pin_name]
      if {$name in {clk VDD VSS}} continue
      lappend pins $pin
    }
  }
} else {
  set pins [get_ports *]
}

set count 0
set output [open $out/slacks_${kind}_${mode}_$view_corner.txt w]
foreach pin $pins {
  set name [get_full_name $pin]
  if {$level eq "src_slice"} {
    set name [regsub {^u_top/} $name {}]
  } elseif {$name in {clk pclk}} {
    continue
  }
  set slacks {}
  foreach property {slack_max slack_min} {
    set slack [get_property $pin $property]
    lappend slacks [expr {$slack eq "" || abs($slack) > 1e20 ? "none" : $slack}]
  }
  puts $output "$name [join $slacks { }]"
  incr count
}
close $output

# Paths left without parasitics would be timed on pin loads alone. A driver
# that loads nothing, such as a spare gate's output, times no path.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing 0
set section [lindex [regexp -inline {Found \d+ unannotated drivers\.(.*?)Found \d+ partially} $annotation] 1]
foreach name [split [string trim $section] "\n"] {
  set name [string trim $name]
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$pin ne "" && ($net eq "" || ([llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 0
      && [llength [get_ports -quiet -of_objects $net]] == 0))} {
    continue
  }
  incr missing
}
puts "RESULT $level $kind $mode $corner pins $count unannotated $missing"
