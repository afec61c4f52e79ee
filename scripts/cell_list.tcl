#!/usr/bin/env tclsh
# =============================================================================
# cell_list.tcl
# Approved cell list derived from the kit's Liberty
# =============================================================================
# Usage: tclsh scripts/cell_list.tcl OUT_DIR LIBERTY...

# -----------------------------------------------------------------------------
# Errors
# -----------------------------------------------------------------------------
proc fail {message} {
    puts stderr "cell_list: $message"
    exit 1
}

# -----------------------------------------------------------------------------
# Liberty reader
# -----------------------------------------------------------------------------
# Only the attributes that the rules need are read, line by line. Every group that
# matters (cell, pin, ff, latch) opens on a line of its own in the kit's files.
proc read_liberty {path} {
    global cells
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path rb]
    set text [read $channel]
    close $channel
    if {[string match *.gz $path]} {
        if {[catch {zlib gunzip $text} text]} { fail "$path: $text" }
    }
    set library ""
    set cell ""
    set pin ""
    set group ""
    set count 0
    foreach line [split $text \n] {
        if {![regexp {^\s*([a-z_]+)\s*([:(])\s*(.*)$} $line -> word separator rest]} continue
        switch -- $word {
            library {
                regexp {^"?([^")]+)} $rest -> library
            }
            cell {
                regexp {^"?([^")]+)} $rest -> cell
                set pin ""
                set group ""
                incr count
                dict set cells $cell [dict create library $library inputs {} outputs {} \
                    functions {} kind combinational clock_gate 0]
            }
            pin {
                if {$cell eq ""} continue
                regexp {^"?([^")]+)} $rest -> pin
                set group pin
            }
            ff - latch {
                if {$cell eq "" || ![regexp {^"?([^,")]+)"?\s*,\s*"?([^")]+)} $rest -> state complement]} continue
                dict set cells $cell kind $word
                dict set cells $cell state [list $state $complement]
                set group $word
            }
            clock_gating_integrated_cell {
                if {$cell ne ""} { dict set cells $cell clock_gate 1 }
            }
            direction {
                if {$group ne "pin" || ![regexp {^"?(\w+)} $rest -> direction]} continue
                if {$direction in {input output}} {
                    set key ${direction}s
                    dict set cells $cell $key [concat [dict get $cells $cell $key] [list $pin]]
                }
            }
            function {
                if {$group eq "pin" && [regexp {^"([^"]*)"} $rest -> function]} {
                    dict set cells $cell functions $pin $function
                }
            }
            next_state - clocked_on - enable - clear - preset {
                if {$group in {ff latch} && [regexp {^"([^"]*)"} $rest -> value]} {
                    dict set cells $cell $word $value
                }
            }
        }
    }
    if {$count == 0} { fail "$path holds no cell" }
    return $library
}

# -----------------------------------------------------------------------------
# Boolean functions
# -----------------------------------------------------------------------------
# A Liberty function becomes a fully bracketed Tcl expression over $pin variables.
# Precedence, highest first: ! and postfix ', then ^, then * & and juxtaposition,
# then + |.
proc tokenize {text} {
    set tokens {}
    foreach {all token} [regexp -all -inline {\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'^*&+|()])} $text] {
        lappend tokens $token
    }
    if {[join $tokens ""] ne [string map {" " "" "\t" ""} $text]} {
        error "cannot read function \"$text\""
    }
    return $tokens
}

proc parse_or {} {
    global tokens position
    set terms [list [parse_and]]
    while {[lindex $tokens $position] in {+ |}} {
        incr position
        lappend terms [parse_and]
    }
    if {[llength $terms] == 1} { return [lindex $terms 0] }
    return "([join $terms { || }])"
}

proc parse_and {} {
    global tokens position
    set terms [list [parse_xor]]
    while 1 {
        set token [lindex $tokens $position]
        if {$token in {* &}} {
            incr position
        } elseif {$token eq "" || $token in {+ | ) ^ '}} {
            break
        }
        lappend terms [parse_xor]
    }
    if {[llength $terms] == 1} { return [lindex $terms 0] }
    return "([join $terms { && }])"
}

proc parse_xor {} {
    global tokens position
    set terms [list [parse_unary]]
    while {[lindex $tokens $position] eq "^"} {
        incr position
        lappend terms [parse_unary]
    }
    if {[llength $terms] == 1} { return [lindex $terms 0] }
    return "([join $terms { ^ }])"
}

proc parse_unary {} {
    global tokens position
    set token [lindex $tokens $position]
    if {$token eq "!"} {
        incr position
        return "(!([parse_unary]))"
    }
    if {$token eq "("} {
        incr position
        set inner [parse_or]
        if {[lindex $tokens $position] ne ")"} { error "unbalanced brackets" }
        incr position
        set result $inner
    } elseif {$token in {0 1}} {
        incr position
        set result $token
    } elseif {[regexp {^[A-Za-z_]} $token]} {
        incr position
        set result "\$\{::pin::$token\}"
    } else {
        error "unexpected \"$token\""
    }
    while {[lindex $tokens $position] eq "'"} {
        incr position
        set result "(!($result))"
    }
    return $result
}

proc to_expression {text} {
    global tokens position
    set tokens [tokenize $text]
    set position 0
    set result [parse_or]
    if {$position != [llength $tokens]} { error "trailing text in \"$text\"" }
    return $result
}

# Truth table of a function over the given pins, as a list indexed by the number
# whose bit i is pin i. Pin values live in their own namespace, clear of locals.
namespace eval ::pin {}

proc range {count} {
    set values {}
    for {set index 0} {$index < $count} {incr index} { lappend values $index }
    return $values
}

proc clear_pins {} {
    namespace delete ::pin
    namespace eval ::pin {}
}

proc truth_table {function pins} {
    set body [to_expression $function]
    clear_pins
    set table {}
    for {set row 0} {$row < (1 << [llength $pins])} {incr row} {
        foreach pin $pins bit [range [llength $pins]] {
            set ::pin::$pin [expr {($row >> $bit) & 1}]
        }
        lappend table [expr "$body ? 1 : 0"]
    }
    return $table
}

proc depends_on {table bit} {
    set size [llength $table]
    for {set row 0} {$row < $size} {incr row} {
        if {($row >> $bit) & 1} continue
        if {[lindex $table $row] != [lindex $table [expr {$row | (1 << $bit)}]]} { return 1 }
    }
    return 0
}

# 1 positive unate, -1 negative unate, 0 binate or unused
proc unateness {table bit} {
    set rises 0
    set falls 0
    set size [llength $table]
    for {set row 0} {$row < $size} {incr row} {
        if {($row >> $bit) & 1} continue
        set low  [lindex $table $row]
        set high [lindex $table [expr {$row | (1 << $bit)}]]
        if {$high > $low} { incr rises }
        if {$high < $low} { incr falls }
    }
    if {$rises && !$falls} { return 1 }
    if {$falls && !$rises} { return -1 }
    return 0
}

# -----------------------------------------------------------------------------
# Read-once decomposition of a monotone function
# -----------------------------------------------------------------------------
# The function is given by its minimal true sets (bit masks). The result is a tree
# {or|and children} with leaves {leaf bit}, or "" where the function is not read-once.
proc minimal_sets {table count} {
    set sets {}
    for {set row 0} {$row < (1 << $count)} {incr row} {
        if {![lindex $table $row]} continue
        set minimal 1
        for {set bit 0} {$bit < $count} {incr bit} {
            if {(($row >> $bit) & 1) && [lindex $table [expr {$row & ~(1 << $bit)}]]} {
                set minimal 0
                break
            }
        }
        if {$minimal} { lappend sets $row }
    }
    return $sets
}

proc bits_of {mask} {
    set bits {}
    for {set bit 0} {$mask >> $bit} {incr bit} {
        if {($mask >> $bit) & 1} { lappend bits $bit }
    }
    return $bits
}

# Connected components of the variables, where two are joined if joined says so
proc components {variables joined} {
    set parent {}
    foreach variable $variables { dict set parent $variable $variable }
    foreach pair $joined {
        lassign $pair a b
        set root_a [find_root $parent $a]
        set root_b [find_root $parent $b]
        if {$root_a != $root_b} { dict set parent $root_a $root_b }
    }
    set groups {}
    foreach variable $variables { dict lappend groups [find_root $parent $variable] $variable }
    return [dict values $groups]
}

proc find_root {parent variable} {
    while {[dict get $parent $variable] != $variable} { set variable [dict get $parent $variable] }
    return $variable
}

proc decompose {sets} {
    set all 0
    foreach set $sets { set all [expr {$all | $set}] }
    set variables [bits_of $all]
    if {[llength $variables] == 1} { return [list leaf [lindex $variables 0]] }

    set together {}
    set apart {}
    foreach a $variables {
        foreach b $variables {
            if {$b <= $a} continue
            set shared 0
            foreach set $sets {
                if {(($set >> $a) & 1) && (($set >> $b) & 1)} { set shared 1; break }
            }
            if {$shared} { lappend together [list $a $b] } else { lappend apart [list $a $b] }
        }
    }

    # OR at the top where the sets fall apart into groups of variables
    set groups [components $variables $together]
    if {[llength $groups] > 1} {
        set children {}
        foreach group $groups {
            set mask 0
            foreach bit $group { set mask [expr {$mask | (1 << $bit)}] }
            set part [lmap set $sets { expr {($set & $mask) ? $set : [continue]} }]
            set child [decompose $part]
            if {$child eq ""} { return "" }
            lappend children $child
        }
        return [list or $children]
    }

    # AND at the top where the variables that never meet fall apart instead
    set groups [components $variables $apart]
    if {[llength $groups] > 1} {
        set children {}
        foreach group $groups {
            set mask 0
            foreach bit $group { set mask [expr {$mask | (1 << $bit)}] }
            set part [lsort -unique -integer [lmap set $sets { expr {$set & $mask} }]]
            set child [decompose $part]
            if {$child eq ""} { return "" }
            lappend children $child
        }
        return [list and $children]
    }
    return ""
}

proc tree_text {tree pins} {
    lassign $tree kind body
    if {$kind eq "leaf"} { return [lindex $pins $body] }
    set operator [expr {$kind eq "and" ? "&" : "|"}]
    return "([join [lmap child $body { tree_text $child $pins }] $operator])"
}

# Gates below the output gate, each as {fan-in text}
proc inner_groups {tree pins} {
    set found {}
    foreach child [lindex $tree 1] {
        if {[lindex $child 0] eq "leaf"} continue
        lappend found [list [llength [lindex $child 1]] [tree_text $child $pins]]
        lappend found {*}[inner_groups $child $pins]
    }
    return $found
}

# Sizes of the first-level groups, 1 for a lone input, as the cell name counts them
proc group_sizes {tree} {
    lmap child [lindex $tree 1] {
        expr {[lindex $child 0] eq "leaf" ? 1 : [llength [lindex $child 1]]}
    }
}

# -----------------------------------------------------------------------------
# Arguments
# -----------------------------------------------------------------------------
if {[llength $argv] < 2} {
    fail "usage: tclsh cell_list.tcl OUT_DIR LIBERTY..."
}
set out_dir [lindex $argv 0]
set libraries [lrange $argv 1 end]

set cells {}
set vt_of_library {}
foreach path $libraries {
    set name [read_liberty $path]
    if {[regexp {_(SLVT|LVT|RVT)_} $name -> vt]} {
        dict set vt_of_library $name $vt
    } else {
        dict set vt_of_library $name macro
    }
}

foreach flavour {RVT LVT SLVT} {
    if {$flavour ni [dict values $vt_of_library]} {
        fail "no $flavour library among the inputs, so its rules cannot be judged"
    }
}

# -----------------------------------------------------------------------------
# Rules
# -----------------------------------------------------------------------------
# Excluded cells with their rules, and kept cells that deserve a note
set excluded {}
set notes {}
set cross_checks {}
set macros {}

proc exclude {cell rule detail} {
    global excluded
    dict lappend excluded $cell [list $rule $detail]
}

# Output of a flip-flop as a function of D alone: 1 where it follows D, 0 where it
# is the complement, "" where it does not depend on D. Scan inputs are held at 0.
proc follows_data {record data_pin output_pin} {
    set next [to_expression [dict get $record next_state]]
    set output [to_expression [dict get $record functions $output_pin]]
    lassign [dict get $record state] state complement
    set values {}
    foreach value {0 1} {
        clear_pins
        foreach pin [dict get $record inputs] { set ::pin::$pin 0 }
        set ::pin::$data_pin $value
        set stored [expr "$next ? 1 : 0"]
        set ::pin::$state $stored
        set ::pin::$complement [expr {!$stored}]
        lappend values [expr "$output ? 1 : 0"]
    }
    if {[lindex $values 0] == [lindex $values 1]} { return "" }
    return [lindex $values 1]
}

# Reference tables over count inputs
proc reference_table {kind count} {
    set table {}
    for {set row 0} {$row < (1 << $count)} {incr row} {
        set ones [llength [bits_of $row]]
        switch $kind {
            parity   { lappend table [expr {$ones & 1}] }
            majority { lappend table [expr {2 * $ones > $count}] }
            and      { lappend table [expr {$ones == $count}] }
        }
    }
    return $table
}

proc matches {table kind} {
    set reference [reference_table $kind [expr {int(log([llength $table]) / log(2) + 0.5)}]]
    set inverse [lmap value $table { expr {!$value} }]
    expr {$table eq $reference || $inverse eq $reference}
}

set plain_flops {}
set scan_flops {}

foreach cell [lsort [dict keys $cells]] {
    set record [dict get $cells $cell]
    set library [dict get $record library]
    set vt [dict get $vt_of_library $library]
    set inputs [dict get $record inputs]
    set outputs [dict get $record outputs]
    set functions [dict get $record functions]
    set kind [dict get $record kind]

    if {$vt eq "macro"} {
        lappend macros $cell
        continue
    }

    # Sub-x1 drive, which the kit writes into the name (xp33 is 0.33)
    if {[string match *xp* $cell]} {
        exclude $cell sub_x1 "drive strength below x1"
    }

    # SLVT flip-flops, clock gates and clock inverters
    if {$vt eq "SLVT"} {
        if {$kind eq "ff"} {
            exclude $cell slvt_sequential "flip-flop ([dict get $record clocked_on])"
        }
        if {[dict get $record clock_gate]} {
            exclude $cell slvt_sequential "integrated clock gate"
        }
    }

    # Truth tables of every output
    if {$kind ne "combinational" || [dict get $record clock_gate]} {
        if {$kind eq "ff"} {
            set next [dict get $record next_state]
            set used [lmap pin $inputs {
                expr {[regexp "(^|\[^A-Za-z0-9_\])${pin}(\[^A-Za-z0-9_\]|\$)" $next] ? $pin : [continue]}
            }]
            set edge [expr {[string match !* [dict get $record clocked_on]] ? "falling" : "rising"}]
            set controls [expr {[dict exists $record clear] || [dict exists $record preset]}]
            if {[llength $used] == 1 && !$controls} {
                foreach output $outputs {
                    set polarity [follows_data $record [lindex $used 0] $output]
                    lappend plain_flops [list $cell $vt $edge $polarity]
                }
            } elseif {[llength $used] == 3 && !$controls} {
                # The data pin is the one whose value reaches the output with the others at 0
                foreach pin $used {
                    foreach output $outputs {
                        set polarity [follows_data $record $pin $output]
                        if {$polarity ne ""} { lappend scan_flops [list $cell $vt $edge $polarity] }
                    }
                }
            } elseif {$controls} {
                dict lappend notes $cell "asynchronous set and clear, for the reset synchronisers, which are not scanned"
            }
        }
        continue
    }

    set tables {}
    foreach output $outputs {
        if {![dict exists $functions $output]} continue
        if {[catch {truth_table [dict get $functions $output] $inputs} table]} {
            fail "$cell/$output: $table"
        }
        dict set tables $output $table
    }

    # Adders, with the parity on one output and the carry on another
    if {[llength $outputs] >= 2} {
        set parity ""
        set carry ""
        foreach {output table} $tables {
            if {[matches $table parity]} { set parity $output }
            if {[matches $table majority] || [matches $table and]} { set carry $output }
        }
        if {$parity ne "" && $carry ne ""} {
            exclude $cell adder "sum on $parity, carry on $carry"
        }
        continue
    }
    if {[llength $outputs] != 1 || ![dict exists $tables [lindex $outputs 0]]} continue

    set output [lindex $outputs 0]
    set table [dict get $tables $output]
    set count [llength $inputs]
    set used [lmap bit [range $count] { expr {[depends_on $table $bit] ? $bit : [continue]} }]
    if {[llength $used] != $count || $count < 3} continue

    # Single-output majority and parity gates are no adder cells
    if {$count == 3 && ([matches $table majority] || [matches $table parity])} {
        set kind_name [expr {[matches $table majority] ? "majority" : "three-input parity"}]
        dict lappend notes $cell "single-output $kind_name gate, not an adder cell"
        continue
    }

    # AND-OR cells are unate in every input and read-once, with gates below the output gate
    set directions [lsort -unique [lmap bit $used { unateness $table $bit }]]
    if {$directions eq "1"} {
        set inverted 0
        set monotone $table
    } elseif {$directions eq "-1"} {
        set inverted 1
        set monotone [lmap value $table { expr {!$value} }]
    } else {
        continue
    }
    set tree [decompose [minimal_sets $monotone $count]]
    if {$tree eq ""} continue
    set groups [inner_groups $tree $inputs]
    if {![llength $groups]} continue

    set structure "[expr {$inverted ? "!" : ""}][tree_text $tree $inputs]"
    foreach group $groups {
        lassign $group fan_in text
        if {$fan_in >= 3} {
            exclude $cell three_input_group "$fan_in-input group $text in $structure"
            break
        }
    }

    # The digits of AO and OA names count the first-level groups. Any disagreement
    # with the function goes to the report.
    if {[regexp {^(AO|OA)I?(\d+)x} $cell -> family digits]} {
        set named [lsort -integer [split $digits ""]]
        set derived [lsort -integer [group_sizes $tree]]
        if {$named ne $derived} {
            lappend cross_checks "$cell: name gives groups $named, function gives $derived"
        }
    }
}

# Plain flip-flops that the scan swap cannot replace
foreach flop $plain_flops {
    lassign $flop cell vt edge polarity
    set twins [lmap scan $scan_flops {
        expr {[lindex $scan 2] eq $edge && [lindex $scan 3] eq $polarity ? [lindex $scan 0] : [continue]}
    }]
    if {![llength $twins]} {
        set sense [expr {$polarity ? "true" : "inverted"}]
        exclude $cell no_scan_twin "$edge edge, $sense output, no scan flip-flop of that kind"
    }
}

if {![dict size $excluded]} { fail "no cell matched any rule, which cannot be right for this kit" }

# -----------------------------------------------------------------------------
# Clock buffers
# -----------------------------------------------------------------------------
# The Liberty marks no cell as a clock buffer. The kit's own clock inverters (CKINVDC)
# are barred in SLVT, and the clock tree takes its buffers from the list written here.
set clock_buffers {}
foreach cell [lsort [dict keys $cells]] {
    set record [dict get $cells $cell]
    set vt [dict get $vt_of_library [dict get $record library]]
    if {$vt eq "macro" || [dict get $record kind] ne "combinational"} continue
    if {[llength [dict get $record inputs]] != 1 || [llength [dict get $record outputs]] != 1} continue
    set function [string map {" " ""} [lindex [dict values [dict get $record functions]] 0]]
    set input [lindex [dict get $record inputs] 0]
    if {$function ni [list $input "!$input" "(!$input)"]} continue
    if {$vt eq "SLVT" && [string match CK* $cell]} {
        exclude $cell slvt_clock_buffer "clock inverter"
        continue
    }
    if {$vt ne "SLVT" && ![dict exists $excluded $cell] && [string match BUF* $cell]} {
        lappend clock_buffers $cell
    }
}

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------
file mkdir $out_dir
set names [lsort [dict keys $excluded]]

set channel [open [file join $out_dir dont_use.txt] w]
puts $channel [join $names \n]
close $channel

set channel [open [file join $out_dir clock_buffers.txt] w]
puts $channel [join $clock_buffers \n]
close $channel

set rule_titles {
    sub_x1            "Drive strength below x1"
    three_input_group "AND-OR cells with a group of three inputs"
    adder             "Full and half adders"
    slvt_sequential   "SLVT flip-flops and clock gates"
    slvt_clock_buffer "SLVT clock buffers and inverters"
    no_scan_twin      "Flip-flops without a scan twin"
}

set report {}
lappend report "Approved cell list"
lappend report "=================="
lappend report ""
lappend report "Libraries read:"
foreach path $libraries { lappend report "  $path" }
lappend report ""
lappend report [format "%-44s %6d" "Cells read" [dict size $cells]]
lappend report [format "%-44s %6d" "Cells excluded" [llength $names]]
lappend report [format "%-44s %6d" "Macros (no rule applies)" [llength $macros]]
lappend report ""
lappend report [format "%-44s %6s %6s %6s %6s" "Rule" RVT LVT SLVT all]
foreach {rule title} $rule_titles {
    set counts {RVT 0 LVT 0 SLVT 0}
    foreach cell $names {
        foreach hit [dict get $excluded $cell] {
            if {[lindex $hit 0] eq $rule} {
                dict incr counts [dict get $vt_of_library [dict get $cells $cell library]]
            }
        }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    lappend report [format "%-44s %6d %6d %6d %6d" $title \
        [dict get $counts RVT] [dict get $counts LVT] [dict get $counts SLVT] $total]
}
set summary_end [llength $report]
lappend report ""
lappend report "A cell that meets several rules is counted under each. The rules read as follows."
lappend report ""
lappend report "  Drive below x1     the kit writes a strength below x1 into the name (xp33, xp5)"
lappend report "  Three-input group  the function, taken apart into its AND-OR tree, has a gate of"
lappend report "                     three or more inputs below the output gate"
lappend report "  Adders             two outputs, one the parity of the inputs and one their carry"
lappend report "                     (majority or AND); single-output majority cells stay"
lappend report "  SLVT sequential    SLVT cells with a flip-flop group or the clock gate attribute"
lappend report "  SLVT clock cells   SLVT buffers and inverters that the kit names as clock cells"
lappend report "                     (CK*); the Liberty marks no cell as a clock buffer"
lappend report "  No scan twin       plain flip-flops whose clock edge and output polarity no scan"
lappend report "                     flip-flop offers, since the flow swaps every flip-flop for one"
foreach {rule title} $rule_titles {
    lappend report ""
    lappend report $title
    lappend report [string repeat - [string length $title]]
    foreach cell $names {
        foreach hit [dict get $excluded $cell] {
            if {[lindex $hit 0] eq $rule} { lappend report [format "  %-28s %s" $cell [lindex $hit 1]] }
        }
    }
}
lappend report ""
lappend report "Kept, with a note"
lappend report "-----------------"
foreach cell [lsort [dict keys $notes]] {
    if {[dict exists $excluded $cell]} continue
    lappend report [format "  %-28s %s" $cell [lindex [dict get $notes $cell] 0]]
}
lappend report ""
lappend report "Clock tree buffers (LVT and RVT, written to clock_buffers.txt)"
lappend report "--------------------------------------------------------------"
lappend report "  [join $clock_buffers { }]"
lappend report ""
lappend report "Cell names against functions"
lappend report "----------------------------"
if {[llength $cross_checks]} {
    foreach line $cross_checks { lappend report "  $line" }
} else {
    lappend report "  Every AO, AOI, OA and OAI name counts the same groups as its function."
}
lappend report ""
lappend report "Macros"
lappend report "------"
lappend report "  [join $macros { }]"

set channel [open [file join $out_dir report.txt] w]
puts $channel [join $report \n]
close $channel

puts [join [lrange $report [expr {[llength $libraries] + 5}] [expr {$summary_end - 1}]] \n]
puts "Report: [file join $out_dir report.txt]"
