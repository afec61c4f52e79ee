# =============================================================================
# floorplan.tcl
# Outline, rows, tracks, macros and pins
# =============================================================================

source flow/load.tcl

read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)

# Every endpoint of the synthesized netlist must be timed. Scan inputs do not
# exist yet, so none of them is counted.
check_setup -unconstrained_endpoints -no_clock -verbose > $run_dir/reports/check_setup.txt
set report [open $run_dir/reports/check_setup.txt]
set findings [regexp -all -inline -line {^Warning: There (?:is|are) .*$} [read $report]]
close $report
if {[llength $findings] > 0} {
  error "constraints leave endpoints untimed: [join $findings {; }]"
}

source flow/$level/floorplan.tcl

report_design_area
write_db $run_dir/1_floorplan.odb
