# Hold margin by threshold swaps on the second ECO round's routed database (stage eco3)
# The ECO's rounds (flow/eco.tcl) time their edits before those are routed, and mend hold endpoints
# that they read below 0. In run full-4g the second round read +0.02 ps at FF after its edits; once
# they were routed, sign-off read -0.313 ps on u_load_in.out_data[36] SI, and this step's own
# extraction of the routed database read -0.31 ps as well. So this step, on the routed result, gives
# the driver of each endpoint that it reads under 2 ps of hold a slower threshold (SL goes to L, L to
# R), where that pin keeps at least 25 ps of setup, or else the cell before it. Swaps keep each
# cell's outline and wires, so flow/eco_apply.tcl applies them without routing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(BRU_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Time with extracted parasitics, written out and read again for each corner (see flow/eco.tcl)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/5_4_eco.spef
write_spef $spef
foreach scene [get_scenes] {
  read_spef -corner $scene $spef
}

set hold_margin 2.0
set setup_floor 25.0
set slower {SL L L R}

proc bru_hold_retime {} {
  sta::delays_invalid
  sta::find_timing_cmd 1
}

# Endpoints under the margin, from the end-format report (see flow/eco.tcl)
proc bru_hold_near {margin} {
  sta::redirect_string_begin
  report_checks -path_delay min -group_path_count 1000 -slack_max $margin -format end
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] >= 4 && [string is double -strict [lindex $fields end-1]]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $fields 0]]]
      if {$pin ne ""} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc bru_hold_driver {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  return [expr {[llength $driver] == 1 ? $driver : ""}]
}

bru_hold_retime
puts "bru: before the hold margin swaps"
report_worst_slack -min
report_worst_slack -max

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set swaps {}
for {set round 1} {$round <= 3} {incr round} {
  bru_hold_retime
  set ends [bru_hold_near $hold_margin]
  set done 0
  foreach end $ends {
    set pin [bru_hold_driver $end]
    for {set level 0} {$level < 2 && $pin ne ""} {incr level} {
      set cell [get_cells -quiet -of_objects $pin]
      set name [expr {$cell eq "" ? "" : [get_full_name $cell]}]
      if {$cell eq "" || [regexp {^(clkbuf|clkload|delaybuf|eco_skew|eco_clock|eco_branch)} $name]
          || [string match ICG* [get_property $cell ref_name]]} {
        break
      }
      set setup [get_property $pin slack_max]
      set master [get_property $cell ref_name]
      if {$setup ne "" && $setup >= $setup_floor && [regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem flavor]
          && [[ord::get_db] findMaster $stem[dict get $slower $flavor]] ne "NULL"} {
        replace_cell $cell $stem[dict get $slower $flavor]
        puts [format "bru: hold at %s, %.2f ps after the swap: %s %s to %s (setup %.1f ps at its pin before)" \
          [get_full_name $end] [get_property $end slack_min] $name $master $stem[dict get $slower $flavor] $setup]
        incr done
        break
      }
      set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
      set pin [expr {[llength $inputs] > 0 ? [bru_hold_driver [lindex $inputs 0]] : ""}]
    }
  }
  puts "bru: hold margin round $round, [llength $ends] endpoints under $hold_margin ps, $done cells swapped slower"
  if {$done == 0} {
    break
  }
}

bru_hold_retime
puts "bru: after the hold margin swaps"
report_worst_slack -min
report_worst_slack -max
report_tns -min
report_tns

# Write the swaps for flow/eco_apply.tcl, and no buffers
set stream [open $::env(OBJECTS_DIR)/5_4_eco_swaps.tcl w]
puts $stream "# Threshold swaps for the hold margin, written by flow/eco_hold.tcl: instance, master before, master after"
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters_before $name]} {
    utl::error FLW 953 "The hold margin step added $name; it only swaps thresholds."
  }
  if {[dict get $masters_before $name] ne $master} {
    puts $stream [list bru_apply_swap $name [dict get $masters_before $name] $master]
    incr count
  }
}
close $stream
set stream [open $::env(OBJECTS_DIR)/5_4_eco_buffers.tcl w]
puts $stream "# Buffers of the hold margin step, written by flow/eco_hold.tcl: none, it only swaps thresholds"
close $stream
puts "bru: $count threshold swaps written"
