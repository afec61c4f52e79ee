# =============================================================================
# synth.tcl
# gatesyn script for one level of the cluster
# =============================================================================
# Run by tools.mk, which sets the SYNTH_* variables below.

set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT)
set sources    $::env(SYNTH_SOURCES)
set liberty    $::env(SYNTH_LIBERTY)
set dont_use   $::env(SYNTH_DONT_USE)
set sdc        $::env(SYNTH_SDC)
set parameters $::env(SYNTH_PARAMETERS)
set blackboxes $::env(SYNTH_BLACKBOXES)
set defines    [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : ""}]

# The netlist does not depend on the thread count. It is fixed so that every run
# takes the same share of the machine.
set_thread_count 4

# -----------------------------------------------------------------------------
# Libraries and the approved cell list
# -----------------------------------------------------------------------------
set channel [open $dont_use r]
set barred [split [string trim [read $channel]] \n]
close $channel
if {![llength $barred]} {
    error "the approved cell list $dont_use is empty"
}

# Two bars hold for synthesis alone. Scan flip-flops come from the scan swap after
# the floorplan, and the platform keeps the x1p5 cells out of the layout to ease
# routing.
lappend barred SDF* *x1p*_ASAP7_75t_*

read_liberty {*}$liberty
set_dont_use $barred

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
set options [list -top $top]
foreach parameter $parameters {
    lappend options -parameter $parameter
}
foreach define $defines {
    lappend options -define $define
}
foreach module $blackboxes {
    lappend options -blackbox $module
}
read_rtl {*}$options {*}$sources

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------
# Equivalence and the RTL check of sign-off pair flip-flops by name, so every
# register keeps its name and stores the RTL value, not its complement.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $sdc

# The top's SDC turns on the clear arcs of the reset synchronisers for layout and
# its checks. Synthesis turns them off again, by an SDC file, the only place it
# takes the setting from. With the arcs its layout estimate needed rst_n at the
# clear pins before the port buffer could drive them and missed the clock by 1 to
# 3 ps on that path alone, and the 900 MHz top grew by 375 cells.
set arcs_off $out_dir/clear_arcs_off.sdc
set channel [open $arcs_off w]
puts $channel "set ::sta_preset_clear_arcs_enabled 0"
close $channel
read_sdc $arcs_off

# The port delays count from the mean clock arrival at the registers, which the
# layout's SDC finds by at_mean_arrival. A latency of 0 makes synthesis count them
# from the registers as well, instead of from the clock source.
set_clock_latency 0 [all_clocks]

# Synthesis builds against a late derate 5% above the layout's, to leave room for
# what placement and the scan swap lose.
set_timing_derate -late 1.10 -cell_delay

# Instantiated clock gates stay even where their enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
synthesize -effort high -stages $out_dir/stages

report_results                     > $out_dir/results.txt
report_cell_usage                  > $out_dir/cells.txt
report_estimate -path_count 4      > $out_dir/estimate.txt
report_checks -path_count 20       > $out_dir/paths.txt
report_checks -path_count 200 -format end > $out_dir/endpoints.txt
write_register_record $out_dir/registers.tsv

# -----------------------------------------------------------------------------
# Cell counts
# -----------------------------------------------------------------------------
# Logic cells leave out buffers and ties, as the size limit of sign-off counts them.
set all_cells 0
set logic_cells 0
set slvt_cells 0
set macros 0
set registers 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master]} {
        incr macros
        continue
    }
    incr all_cells
    if {![regexp {^(BUF|HB|TIEHI|TIELO)} $master]} { incr logic_cells }
    if {[string match *_SL $master]} { incr slvt_cells }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} { incr registers }
}
set channel [open $out_dir/counts.txt w]
puts $channel [format "%-28s %8d" "standard cells" $all_cells]
puts $channel [format "%-28s %8d" "logic cells" $logic_cells]
puts $channel [format "%-28s %8d" "flip-flops and latches" $registers]
puts $channel [format "%-28s %8d" "SLVT cells" $slvt_cells]
puts $channel [format "%-28s %8.1f" "SLVT share (%)" [expr {100.0 * $slvt_cells / max(1, $all_cells)}]]
puts $channel [format "%-28s %8d" "macros and boxes" $macros]
close $channel

write_netlist $out_dir/$top.v
