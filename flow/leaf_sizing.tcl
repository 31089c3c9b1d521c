# Size the tree's leaf buffers down to their loads
# The tree builder takes BUFx12 for every buffer, the leaves included, whose about twelve clock pins
# within a 30 um cluster need far less drive. A leaf buffer's internal power follows its size, and the
# clock group is the largest share of the standard cells' power after the flip-flops. Each leaf (a
# buffer whose clock net reaches register clock pins only) takes the smallest of the listed cells for
# which its sinks' slew at the slow corner, with the placement estimate, stays within the cap; a leaf
# that no smaller cell serves keeps BUFx12. The tree's hold repair comes after, on the sized tree.
# On full-7's placement (tree stage, TT, 0.1 input activity) the clock group fell from 9.24 to 7.62 mW
# with 774 of 782 leaves on BUFx6f, register skew at SS went from 113.4 to 117.3 ps and the tree's
# hold buffers from 2,143 to 2,239.
# Sourced from the tree hook once the constraints are read and the parasitics estimated.

set leaf_slew_cap 45.0
set leaf_candidates {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L}
set leaf_block [ord::get_db_block]
set leaf_full [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# Find the leaves and their sink pins in the timer
set leaves {}
foreach inst [$leaf_block getInsts] {
  if {[$inst getMaster] ne $leaf_full} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set master [[$term getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(SDF|DFF|DLL|DHL)} [$master getName]]} {
      set sinks {}
      break
    }
    lappend sinks [sta::find_pin [string map {\\ ""} "[[$term getInst] getName]/[[$term getMTerm] getName]"]]
  }
  if {[llength $sinks] > 0} {
    lappend leaves [list $inst $sinks]
  }
}

proc leaf_worst_slew {sinks} {
  set worst 0.0
  foreach pin $sinks {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Try each smaller cell on every leaf not yet sized, and keep it where the slew stays within the cap
set open $leaves
set sized {}
foreach candidate $leaf_candidates {
  set master [[ord::get_db] findMaster $candidate]
  foreach leaf $open {
    [lindex $leaf 0] swapMaster $master
  }
  estimate_parasitics -placement
  set still_open {}
  foreach leaf $open {
    lassign $leaf inst sinks
    if {[leaf_worst_slew $sinks] <= $leaf_slew_cap} {
      dict incr sized $candidate
    } else {
      $inst swapMaster $leaf_full
      lappend still_open $leaf
    }
  }
  set open $still_open
}
estimate_parasitics -placement
set kept [llength $open]
puts "bru: [llength $leaves] leaf buffers, [join [lmap {name count} $sized {string cat "$count to $name"}] {, }], $kept kept BUFx12 (slew cap $leaf_slew_cap ps at the slow corner)"
if {[llength $leaves] == 0} {
  utl::error FLW 945 "No leaf buffer found on the clock tree."
}
