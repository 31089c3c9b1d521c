# Timing ECO on the routed database
# Reads the routed and filled database of the route stage, times it with parasitics extracted from
# its wires at each corner, and repairs what remains by threshold-voltage swaps alone: hold by a
# slower cell on the path, setup by faster cells on the path, and slew by a faster driver. A swap between L, R and SL keeps the cell's outline and pins, so no cell moves and no
# wire changes. The swaps go to a file that flow/eco_apply.tcl applies to the route stage's
# database (5_3_fillcell.odb), writing 5_route.odb, which the finish stage reads.
#
# An ECO that reroutes was tried first: the detailed router, given the incremental global route of
# this session, reported about 945,000 markers over the whole block and was stopped. Repairs that
# need new cells or wires (buffers on slow nets, the clock leaves, the scan inputs) are left to the
# stages before routing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(BRU_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]

# Time with extracted parasitics
# The extraction is written out and read again for each corner, since in a session with two
# corners extract_parasitics alone left the slow corner's nets without wire load (setup met
# everywhere, hold 40 ps short), against the final report's SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/5_4_eco.spef
write_spef $spef
foreach scene [get_scenes] {
  read_spef -corner $scene $spef
}

# Time the whole block again after swaps
# Path searches on the incrementally updated graph stopped on a stale timing arc after swaps.
proc bru_retime {} {
  sta::delays_invalid
  sta::find_timing_cmd 1
}

proc bru_report {title} {
  bru_retime
  puts "bru: $title"
  report_wns
  report_tns
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -violators
}
bru_report "before the ECO"

# Count the threshold swaps by the masters before and after
proc bru_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
set before [bru_masters $block]

# Swap a cell (a timing object) to another threshold voltage of the same cell, if that master exists
proc bru_swap {cell flavor} {
  set master [get_property $cell ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem old]} {
    return 0
  }
  if {$old eq $flavor} {
    return 0
  }
  if {[[ord::get_db] findMaster $stem$flavor] eq "NULL"} {
    return 0
  }
  replace_cell $cell $stem$flavor
  return 1
}

# Leave the clock tree's cells and the clock gates alone
proc bru_skip {cell} {
  set name [get_full_name $cell]
  return [expr {[regexp {^(clkbuf|clkload|delaybuf)} $name] || [string match ICG* [get_property $cell ref_name]]}]
}

# Hold: give the cell that drives each failing endpoint a slower threshold, where its setup slack
# allows (SL goes to L, L to R), or else the cell before it on its first input
# The failing endpoints are read from the end-format report: in this session, expanding a hold path
# into its cells stopped the timer (signal 7 in PathExpanded::expand, before any swap).
proc bru_hold_endpoints {} {
  sta::redirect_string_begin
  report_checks -path_delay min -group_path_count 1000 -slack_max 0 -format end
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[string match *VIOLATED* $line]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
      if {$pin ne ""} {
        lappend pins $pin
      }
    }
  }
  return $pins
}
proc bru_driver {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return $driver
}
set slower {SL L L R}
set hold_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  bru_retime
  set ends [bru_hold_endpoints]
  if {[llength $ends] == 0} {
    break
  }
  set chosen {}
  foreach end $ends {
    set pin [bru_driver $end]
    for {set level 0} {$level < 2 && $pin ne ""} {incr level} {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [bru_skip $cell]} {
        break
      }
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack >= 25.0 && [regexp {_(L|SL)$} [get_property $cell ref_name] -> flavor]} {
        dict set chosen [get_full_name $cell] [list $cell [dict get $slower $flavor]]
        break
      }
      set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
      set pin [expr {[llength $inputs] > 0 ? [bru_driver [lindex $inputs 0]] : ""}]
    }
  }
  set done 0
  foreach choice [dict values $chosen] {
    incr done [bru_swap {*}$choice]
  }
  incr hold_swaps $done
  puts "bru: hold round $round, [llength $ends] failing endpoints, $done cells swapped slower"
  if {$done == 0} {
    break
  }
}

# Setup: swap the cells of each failing path to SL
# The resizer is not used here: its threshold swap on this database stopped in the global router's
# callback (signal 11 in GlobalRouter::addDirtyNet), since its parasitics come from global routes.
proc bru_fix_setup {title} {
  set swaps 0
  for {set round 1} {$round <= 4} {incr round} {
    bru_retime
    set ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      break
    }
    # Read every path before the first swap, which leaves the paths found stale
    set cells {}
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && ![bru_skip $cell]} {
          dict set cells [get_full_name $cell] $cell
        }
      }
    }
    set done 0
    foreach cell [dict values $cells] {
      incr done [bru_swap $cell SL]
    }
    puts "bru: $title round $round, [llength $ends] failing endpoints, $done cells swapped to SL"
    incr swaps $done
    if {$done == 0} {
      break
    }
  }
  return $swaps
}
set setup_swaps [bru_fix_setup setup]

# Slew: swap the driver of each net over its limit to SL
proc bru_slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -quiet -of_objects $driver]
      if {$cell ne ""} {
        dict set drivers [get_full_name $cell] $cell
      }
    }
  }
  return [dict values $drivers]
}
set slew_swaps 0
bru_retime
foreach driver [bru_slew_drivers] {
  incr slew_swaps [bru_swap $driver SL]
}
puts "bru: $slew_swaps slew drivers swapped to SL"

# Setup again, in case a hold swap took a path below zero
incr setup_swaps [bru_fix_setup "setup again"]

# Report the swaps and the result
set changed 0
dict for {name master} [bru_masters $block] {
  if {![dict exists $before $name]} {
    utl::error FLW 931 "The ECO added $name, which it must not."
  }
  if {[dict get $before $name] ne $master} {
    set old [$db findMaster [dict get $before $name]]
    set new [$db findMaster $master]
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      utl::error FLW 933 "The ECO changed the outline of $name ([$old getName] to [$new getName])."
    }
    incr changed
  }
}
if {[dict size [bru_masters $block]] != [dict size $before]} {
  utl::error FLW 932 "The ECO changed the number of instances."
}
puts "bru: $changed cells swapped in all ($setup_swaps for setup, $slew_swaps for slew, $hold_swaps for hold), no cell added or moved"
bru_report "after the ECO"
foreach scene [get_scenes] {
  report_checks -scenes $scene -path_delay max -group_path_count 1 -format end
}

# Write the swaps for flow/eco_apply.tcl
# This session's database is not written: extract_parasitics drops the router's patches from the
# wires, which left corner-spacing faults and wires missing from the GDS when it was. The swaps are
# applied to the route stage's database in a session of their own.
set swaps_file $::env(OBJECTS_DIR)/5_4_eco_swaps.tcl
set stream [open $swaps_file w]
puts $stream "# Threshold swaps of the ECO, written by flow/eco.tcl: instance, master before, master after"
dict for {name master} [bru_masters $block] {
  if {[dict get $before $name] ne $master} {
    puts $stream [list bru_apply_swap $name [dict get $before $name] $master]
  }
}
close $stream
puts "bru: swaps written to $swaps_file"
