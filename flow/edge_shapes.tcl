# =============================================================================
# edge_shapes.tcl
# Routed M5 shapes of the signal nets along the slice's pin edge
# =============================================================================
# The exact abstract merges shapes closer than one spacing, so a pin and the
# wire of another net that the slice ran up the pin's track above it come out
# as one column. These shapes, one 'net x0 y0 x1 y1' line each in um, tell
# flow/trim_abstract.py which net a column's metal belongs to.

proc write_edge_shapes {path {depth 0.3}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set limit [expr {round($depth * $dbu)}]
  set out   [open $path w]
  set shapes [odb::new_dbWireShapeItr]
  set shape  [odb::new_dbShape]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} { continue }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      set boxes {}
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] eq "M5"} {
            lappend boxes [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                                [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
          }
        }
      } elseif {[[$shape getTechLayer] getName] eq "M5"} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      foreach box $boxes {
        if {[lindex $box 1] < $limit} {
          puts $out [join [list [$net getName] {*}[lmap value $box {format %.4f [expr {$value / double($dbu)}]}]]]
          incr count
        }
      }
    }
  }
  close $out
  puts "write_edge_shapes: $count M5 shapes within $depth um of the pin edge"
}
