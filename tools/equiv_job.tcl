#!/usr/bin/env tclsh
# =============================================================================
# equiv_job.tcl
# eqcheck job for a netlist against the RTL reference
# =============================================================================
# Usage: tclsh tools/equiv_job.tcl OUT_DIR NETLIST TOP STAGES CLOCKS REMOVED LIBERTY...
# CLOCKS and REMOVED are quoted lists. gatesyn ref writes OUT_DIR/in/ref.v first.

proc fail {message} {
    puts stderr "equiv_job: $message"
    exit 1
}

if {[llength $argv] < 7} {
    fail "usage: tclsh equiv_job.tcl OUT_DIR NETLIST TOP STAGES CLOCKS REMOVED LIBERTY..."
}
lassign $argv out_dir netlist top stages clocks removed
set liberty [lrange $argv 6 end]

set reference [file join $out_dir in ref.v]
foreach path [list $reference $reference.boxes $netlist $stages {*}$liberty] {
    if {![file exists $path]} { fail "$path is missing" }
}

# eqcheck refuses inputs in its own folder and paths through links, so the inputs
# go one folder down, under the real path.
set out_dir [file normalize $out_dir]
set in_dir  [file join $out_dir in]
file mkdir $in_dir
file delete -force [file join $in_dir stages]
file copy $stages [file join $in_dir stages]

# -----------------------------------------------------------------------------
# Netlist copy without the scan outputs
# -----------------------------------------------------------------------------
# The chains exist only in the netlist, so the scan outputs leave the comparison on
# both sides. In the copy they become plain wires of the top module.
set channel [open $netlist r]
set text [read $channel]
close $channel

set header {module\s+\\?(\S+?)\s*\(([^)]*)\)\s*;}
set found 0
set start 0
while {[regexp -start $start -indices $header $text match name list]} {
    if {[string range $text {*}$name] eq $top} {
        set found 1
        break
    }
    set start [expr {[lindex $match 1] + 1}]
}
if {!$found} { fail "$netlist has no module $top" }

set ports [lmap port [split [string range $text {*}$list] ,] { string trim $port }]
set body_start [expr {[lindex $match 1] + 1}]
set body_end [string first endmodule $text $body_start]
set body [string range $text $body_start [expr {$body_end - 1}]]
foreach port $removed {
    set index [lsearch -exact $ports $port]
    if {$index < 0} { fail "$top has no port $port in $netlist" }
    set ports [lreplace $ports $index $index]
    set declaration [string map [list PORT $port] {^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)PORT\s*;}]
    if {![regsub -line $declaration $body "\\1wire\\2$port;" body]} {
        fail "no output declaration of $port in $netlist"
    }
}

# Taps, end caps and fill have no connections and no Liberty view, so they leave the copy
set unconnected {^[ \t]*[\w$]+[ \t]+\\?[^\s(]+[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n}
set physical [regsub -all -line $unconnected $body {} body]
if {$physical} { puts "equiv_job: $physical instances without connections left out of the copy" }

set text "[string range $text 0 [expr {[lindex $list 0] - 1}]][join $ports {, }][string range $text [expr {[lindex $list 1] + 1}] [expr {$body_start - 1}]]$body[string range $text $body_end end]"

set channel [open [file join $in_dir net.v] w]
puts -nonewline $channel $text
close $channel

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------
proc yaml_list {items} {
    return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}

set job {}
lappend job "input_paths:"
lappend job {  - ['in/ref.v', 'in/ref.v.boxes']}
lappend job {  - ['in/net.v', 'in/ref.v.boxes']}
lappend job "verilog_design1_top: '$top'"
lappend job "verilog_design2_top: '$top'"
lappend job "liberty_files: [yaml_list $liberty]"
lappend job "mode: replace"

# Where the RTL leaves a value open, the netlist may take any value there
set open_kinds {}
set findings [file join $in_dir findings.txt]
if {[file exists $findings]} {
    set channel [open $findings r]
    foreach line [split [read $channel] \n] {
        set kind [lindex $line 0]
        if {$kind in {x undriven full_case parallel_case}} { lappend open_kinds $line }
    }
    close $channel
}
if {[llength $open_kinds]} {
    puts "equiv_job: the RTL leaves values open, compared as don't care:"
    foreach line $open_kinds { puts "  $line" }
    lappend job "golden_x: dont_care"
} else {
    lappend job "golden_x: free"
}
lappend job "coarse_cells: true"
lappend job "clock: [yaml_list $clocks]"

# With two asynchronous clocks the pulse guard cannot judge the crossings, which
# the crossing check of sign-off and the testbench cover instead.
if {[llength $clocks] > 1} {
    lappend job "control_rule: off"
}

# Scan is compared in functional mode only
lappend job "constants: {scan_en: 0}"
lappend job {hints: ['in/stages']}
lappend job "threads: 4"
lappend job "budget_wall_s: 1800"
lappend job "report_json: 'report.json'"
lappend job "log_file: 'eqcheck.log'"

set channel [open [file join $out_dir job.yaml] w]
puts $channel [join $job \n]
close $channel
puts "equiv_job: wrote [file join $out_dir job.yaml]"
