# Global route from the database guides

# Write the global route that the database keeps as router segments
# The global router saves one guide box for each segment of a net's route. A box longer than one
# gcell is a wire between the centers of its end gcells. A box of one gcell is the lower end of a
# via, which exists where the same net has a box on the layer above over that gcell. read_guides is
# no use for this, because its routes break at some vias and the estimate then drops whole nets
# (GRT-0008). Returns the number of nets written, 0 for a database that was never routed.
proc bru_write_guide_segments {segment_file} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    return 0
  }
  set columns [$grid getGridX]
  set half [expr {([lindex $columns 1] - [lindex $columns 0]) / 2}]

  # Pair each routing layer with the one above
  set above {}
  set previous ""
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    if {$previous ne ""} {
      dict set above $previous [$layer getName]
    }
    set previous [$layer getName]
  }

  set channel [open $segment_file w]
  set nets 0
  foreach net [$block getNets] {
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      continue
    }
    incr nets

    # Mark every gcell that the net's boxes cover
    set boxes {}
    set covered {}
    foreach guide $guides {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      set x_low [expr {[$box xMin] + $half}]
      set y_low [expr {[$box yMin] + $half}]
      set x_high [expr {[$box xMax] - $half}]
      set y_high [expr {[$box yMax] - $half}]
      lappend boxes [list $layer $x_low $y_low $x_high $y_high]
      for {set x $x_low} {$x <= $x_high} {incr x [expr {2 * $half}]} {
        for {set y $y_low} {$y <= $y_high} {incr y [expr {2 * $half}]} {
          dict set covered "$layer $x $y" 1
        }
      }
    }

    # Turn the boxes into wires and vias
    set segments {}
    foreach box $boxes {
      lassign $box layer x_low y_low x_high y_high
      if {$x_high > $x_low || $y_high > $y_low} {
        dict set segments "$x_low $y_low $layer $x_high $y_high $layer" 1
      } elseif {[dict exists $above $layer] && [dict exists $covered "[dict get $above $layer] $x_low $y_low"]} {
        dict set segments "$x_low $y_low $layer $x_low $y_low [dict get $above $layer]" 1
      }
    }
    puts $channel [$net getName]
    puts $channel "("
    foreach segment [dict keys $segments] {
      puts $channel $segment
    }
    puts $channel ")"
  }
  close $channel
  return $nets
}
