# Timing ECO on the routed database

# Read the route stage's database
# Threshold swaps between L, R and SL keep each cell's outline, so they need no new wires. What they
# cannot fix gets buffers. Both go to files that flow/eco_apply.tcl applies to the same database.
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

# Leave the clock tree's cells and the clock gates alone, but for the leaves below
proc bru_skip {cell} {
  set name [get_full_name $cell]
  return [expr {[regexp {^(clkbuf|clkload|delaybuf|eco_skew|eco_clock|eco_branch)} $name] || [string match ICG* [get_property $cell ref_name]]}]
}

# Bring the late port registers nearer the mean
# The specification holds each register on a clk port within 5% of the period (43.5 ps) of the
# mean clock arrival of those registers. The leaf buffer of a port register that this session
# times more than 35 ps after the mean gets the SL threshold, which keeps its outline and wires:
# on run full-4's database this session read 42.9 ps where sign-off read 46.0 on the same register,
# so 35 leaves 5 ps besides that gap. An STA trial on sign-off's SS parasitics of that database
# took the six late registers 15.6 ps earlier with SL on their three leaves and on
# clkbuf_5_2__f_clk_regs above them; this step swaps the leaves alone. The swaps come before the
# hold and setup repairs below, which time the registers on those leaves with them.
set port_cells {}
foreach port [get_ports {dig_* prd_* rot_* ld_* ul_* scan_in* scan_out*}] {
  if {[get_property $port direction] eq "output"} {
    set cells [get_fanin -to $port -startpoints_only -only_cells -flat]
  } else {
    set cells [get_fanout -from $port -endpoints_only -only_cells -flat]
  }
  foreach cell $cells {
    set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {$clock_pin ne ""} {
      dict set port_cells [get_full_name $cell] $clock_pin
    }
  }
}
set arrivals {}
dict for {name clock_pin} $port_cells {
  set arrival [get_property $clock_pin arrival_max_rise]
  if {$arrival ne "" && abs($arrival) < 1e6} {
    lappend arrivals $arrival
  }
}
if {[llength $arrivals] == 0} {
  utl::error FLW 935 "ECO: no port register with a clock arrival."
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
puts [format "bru: %d port registers on clk, mean clock arrival %.1f ps" [llength $arrivals] $mean]
# A leaf whose own input slew is over 80 ps here sits at the end of a long wire, and gets no swap:
# it gets a branch of its own one buffer level higher instead (below, with the other buffers). On
# run full-4e's routed database, on sign-off's SS parasitics, the three leaves of the six late
# registers sat 111 to 122 um from their parent clkbuf_5_2__f_clk_regs, on a 127 um net (M4 and M5)
# with 148 ps of slew at their inputs: that buffer and its net took 79 ps, and the leaves 46 ps
# more, where a leaf of the same parent 16 um from it had its input at 361 ps and its registers at
# 404, 36 ps before theirs. Sign-off of run full-4 read 95 ps there; full-4e's first ECO round
# rerouted the net, to 148.
set clock_swaps {}
set branch_leaves {}
dict for {name clock_pin} $port_cells {
  set arrival [get_property $clock_pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6 || $arrival - $mean <= 35.0} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  set buffer [get_cells -of_objects $driver]
  set leaf_input [get_pins -of_objects $buffer -filter "direction == input"]
  set leaf_slew [get_property $leaf_input slew_max]
  if {[llength $leaf_input] == 1 && $leaf_slew ne "" && $leaf_slew > 80.0} {
    dict set branch_leaves [get_full_name $buffer] [get_full_name $leaf_input]
  } elseif {[regexp {^(.*_ASAP7_75t_)L$} [get_property $buffer ref_name] -> stem]} {
    dict set clock_swaps [get_full_name $buffer] [list $buffer ${stem}SL]
  }
  puts [format "bru: port register %s at %.1f ps, %.1f after the mean, leaf %s, its input slew %s ps" $name \
    $arrival [expr {$arrival - $mean}] [get_full_name $buffer] $leaf_slew]
}
foreach choice [dict values $clock_swaps] {
  [sta::sta_to_db_inst [lindex $choice 0]] setDoNotTouch 0
  replace_cell {*}$choice
}
puts "bru: [dict size $clock_swaps] port register leaf buffers swapped to SL"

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


# Hold: give the cell that drives each endpoint under the floor a slower threshold, where its setup
# slack allows (SL goes to L, L to R), or else the cell before it on its first input
# The endpoints are read from the end-format report: in this session, expanding a hold path into its
# cells stopped the timer (signal 7 in PathExpanded::expand, before any swap). The floor is 2 ps rather
# than zero, because run full-7 ended at +0.91 ps of hold at FF with six endpoints under 2 ps, which
# no round took up.
set hold_floor 2.0
proc bru_hold_endpoints {} {
  sta::redirect_string_begin
  report_checks -path_delay min -group_path_count 1000 -slack_max $::hold_floor -format end
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) .*\s(-?[0-9]+\.[0-9]+) \((MET|VIOLATED)\)\s*$} $line -> name slack]
        && $slack < $::hold_floor} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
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

# Setup: swap the cells of each path under the target to SL
# The resizer is not used here: its threshold swap on this database stopped in the global router's
# callback (signal 11 in GlobalRouter::addDirtyNet), since its parasitics come from global routes.
# The swaps aim at 10 ps of setup at SS rather than at zero, because the rounds after this one and
# the extraction of their routing moved setup by several ps (run full-6 ended at +1.8 ps), and the
# SLVT share is far under its 32% cap.
set setup_target 10.0
proc bru_fix_setup {title} {
  set swaps 0
  for {set round 1} {$round <= 4} {incr round} {
    bru_retime
    set ends [find_timing_paths -path_delay max -slack_max $::setup_target -group_path_count 1000 -endpoint_path_count 1]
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
    puts "bru: $title round $round, [llength $ends] endpoints under $::setup_target ps, $done cells swapped to SL"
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

# Try buffers where the swaps fall short
# A hold endpoint still short gets delay buffers in front of its pin, as long as its setup slack
# at the slow corner stays positive, and a net still over the slew limit gets a buffer between its
# driver and the loads over the limit. Each edit is made and timed here, with the new nets
# unannotated, and written for flow/eco_apply.tcl, which replays it on the routed database inside
# an incremental global route and routes the changed nets.
proc bru_escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}
# Find each pin of a list of escaped names: get_pins on a list of several names with escaped
# brackets finds none of them (STA-0363), so each name is looked up alone.
proc bru_pins {names} {
  set pins {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      utl::error FLW 936 "ECO: no single pin $name."
    }
    lappend pins $pin
  }
  return $pins
}
proc bru_location {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set edits {}

# A branch of their own for the leaves of late port registers at the end of a long wire
# A repeater midway on that net, tried first (run full-4f, not kept), made them 30 ps later once
# routed: clkbuf_5_2__f to the repeater took 46 ps and the repeater to the leaves 54, against 79 for
# the long net alone, since each BUFx12 level here costs 32 to 37 ps at SS. So such leaves are moved
# up a level: they leave their parent's net, and a BUFx12, the tree's own buffer, placed beside the
# driver of their grandparent's input net, drives them from that net. In full-4e that driver,
# clkbuf_3_0_0_clk_regs, stands 85 um above the leaves (their parent 111 to 122 um away), and its
# loads are clocked 32 ps before clkbuf_5_2__f's input. The new net is timed here unannotated, so
# the registers read earlier than they will once routed; the second round (stage eco2) times them
# on their routes. Each move is written for flow/eco_apply.tcl as bru_move_pins ahead of its buffer.
set branch_master BUFx12_ASAP7_75t_L
set branches 0
bru_retime
set branch_groups {}
dict for {leaf leaf_input} $branch_leaves {
  set parent_net [get_nets -of_objects [get_pins [bru_escape $leaf_input]]]
  set parent [get_cells -of_objects [get_pins -of_objects $parent_net -filter "direction == output"]]
  set parent_input [get_pins -of_objects $parent -filter "direction == input"]
  set grand [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $parent_input] -filter "direction == output"]]
  set grand_input [get_pins -of_objects $grand -filter "direction == input"]
  if {[llength $parent] != 1 || [llength $parent_input] != 1 || [llength $grand] != 1 || [llength $grand_input] != 1} {
    utl::error FLW 937 "ECO: the leaf $leaf has no single parent and grandparent buffer above it."
  }
  dict lappend branch_groups [get_full_name [get_nets -of_objects $grand_input]] $leaf_input
}
dict for {net_name leaf_inputs} $branch_groups {
  set net [get_nets [bru_escape $net_name]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    utl::error FLW 938 "ECO: the clock net $net_name has no single driver."
  }
  set location [bru_location $driver]
  set escaped [lmap pin $leaf_inputs {bru_escape $pin}]
  foreach pin $escaped {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net $net]
  }
  lappend edits [list bru_move_pins $escaped $net_name]
  set buffer eco_branch_$branches
  set arguments [list -buffer_cell $branch_master -buffer_name $buffer -net_name ${buffer}_net -location $location]
  insert_buffer -load_pins [bru_pins $escaped] {*}$arguments
  lappend edits [list insert_buffer -load_pins $escaped {*}$arguments]
  puts [format "bru: branch %s at (%.1f, %.1f) on %s, driving %s" $buffer {*}$location $net_name [join $leaf_inputs]]
  incr branches
}
bru_retime
dict for {name clock_pin} $port_cells {
  set arrival [get_property $clock_pin arrival_max_rise]
  if {$arrival ne "" && abs($arrival) < 1e6 && abs($arrival - $mean) > 35.0} {
    puts [format "bru: port register %s at %.1f ps with the branches, %.1f from the mean" $name $arrival \
      [expr {$arrival - $mean}]]
  }
}
puts "bru: $branches clock branches tried"

# Clock pins over the slew bound
# The specification bounds the slew at every clock pin to 60 ps at TT. A clock net whose register or
# clock gate pins read over 58 ps here at SS (5 to 11% above TT on run full-4: 79.5 ps here for 75.3
# at sign-off) gets a BUFx12, the tree's own buffer, beside those pins and driving them alone, so
# that the long wire ends on its input, which is no clock pin. Those pins are clocked one buffer
# later, which the skew, hold and slew steps below then time.
set clock_slew_master BUFx12_ASAP7_75t_L
set clock_slew_buffers 0
bru_retime
set clock_slow {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > 58.0} {
    dict lappend clock_slow [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    puts [format "bru: clock pin %s at %.1f ps" [get_full_name $pin] $slew]
  }
}
dict for {net loads} $clock_slow {
  set x 0.0
  set y 0.0
  foreach load $loads {
    lassign [bru_location [get_pins [bru_escape $load]]] lx ly
    set x [expr {$x + $lx / [llength $loads]}]
    set y [expr {$y + $ly / [llength $loads]}]
  }
  set buffer eco_clock_$clock_slew_buffers
  set escaped [lmap load $loads {bru_escape $load}]
  set arguments [list -buffer_cell $clock_slew_master -buffer_name $buffer -net_name ${buffer}_net \
    -location [list $x $y]]
  insert_buffer -load_pins [bru_pins $escaped] {*}$arguments
  lappend edits [list insert_buffer -load_pins $escaped {*}$arguments]
  incr clock_slew_buffers
}
bru_retime
puts "bru: $clock_slew_buffers clock buffers tried at clock pins over the slew bound"

# Useful skew at registers whose setup the swaps could not mend
# A register whose D pin still fails setup gets its clock later by a delay buffer in front of its
# clock pin, as 'signoff help closing' gives for useful skew (insert_buffer -load_pins), when the
# paths that it launches keep at least 60 ps and its D pin's hold at least 30 ps. At most two
# buffers a register; new hold misses on its scan input go to the hold buffers below. The update
# write-back into write_data_q is the case in view: a tree whose leaves were moved to their
# registers (tried after run full-4) left it at -23.4 ps at global route on
# u_store.gen_macro[7].write_data_q[62], which launches into the macro with 566 ps to spare.
set skew_master BUFx2_ASAP7_75t_R
set skew_buffers 0
bru_retime
set skew_ends {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  if {[get_property $pin lib_pin_name] eq "D"} {
    lappend skew_ends [get_full_name $pin]
  }
}
foreach name $skew_ends {
  set end [get_pins [bru_escape $name]]
  set cell [get_cells -of_objects $end]
  set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  if {$clock_pin eq ""} {
    continue
  }
  for {set step 0} {$step < 2} {incr step} {
    bru_retime
    set setup [get_property $end slack_max]
    if {$setup >= 0.0} {
      break
    }
    set launch 1e9
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $output slack_max]
      if {$slack ne "" && $slack < $launch} {
        set launch $slack
      }
    }
    set hold [get_property $end slack_min]
    if {$launch < 60.0 || $hold < 30.0} {
      puts [format "bru: setup at %s left at %.1f ps, launch slack %.1f and hold %.1f ps leave no room for skew" \
        $name $setup $launch $hold]
      break
    }
    set buffer eco_skew_$skew_buffers
    set arguments [list -buffer_cell $skew_master -buffer_name $buffer -net_name ${buffer}_net \
      -location [bru_location $end]]
    insert_buffer -load_pins $clock_pin {*}$arguments
    lappend edits [list insert_buffer -load_pins [list [bru_escape [get_full_name $clock_pin]]] {*}$arguments]
    incr skew_buffers
  }
}
bru_retime
puts "bru: $skew_buffers clock delay buffers tried for useful skew"
foreach name $skew_ends {
  set end [get_pins [bru_escape $name]]
  puts [format "bru: %s setup %.1f ps, hold %.1f ps" $name [get_property $end slack_max] [get_property $end slack_min]]
}

set hold_master BUFx2_ASAP7_75t_R
set hold_target 5.0
set hold_buffers 0
bru_retime
foreach end [bru_hold_endpoints] {
  set name [get_full_name $end]
  for {set step 0} {$step < 6} {incr step} {
    bru_retime
    set hold [get_property $end slack_min]
    set setup [get_property $end slack_max]
    if {$hold >= $hold_target} {
      break
    }
    if {$setup < 40.0} {
      puts [format "bru: hold at %s left at %.1f ps, setup slack %.1f ps has no room for a buffer" $name $hold $setup]
      break
    }
    set buffer eco_hold_$hold_buffers
    set command [list insert_buffer -buffer_cell $hold_master -load_pins [list [bru_escape $name]] \
      -buffer_name $buffer -net_name ${buffer}_net -location [bru_location $end]]
    insert_buffer -buffer_cell $hold_master -load_pins [get_pins [bru_escape $name]] \
      -buffer_name $buffer -net_name ${buffer}_net -location [bru_location $end]
    lappend edits $command
    incr hold_buffers
  }
}
bru_retime
puts "bru: $hold_buffers hold buffers tried"

set slew_master BUFx4f_ASAP7_75t_L
set slew_buffers 0
set slew_pins {}
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
foreach line [split $text \n] {
  if {[string match *VIOLATED* $line]} {
    set pin [get_pins -quiet [bru_escape [lindex $line 0]]]
    if {$pin ne "" && [get_property $pin direction] eq "input"} {
      dict lappend slew_pins [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    }
  }
}
dict for {net loads} $slew_pins {
  set driver [get_pins -of_objects [get_nets [bru_escape $net]] -filter "direction == output"]
  if {[llength $driver] != 1 || [bru_skip [get_cells -of_objects $driver]]} {
    continue
  }
  lassign [bru_location $driver] dx dy
  set lx 0.0
  set ly 0.0
  foreach load $loads {
    lassign [bru_location [get_pins [bru_escape $load]]] x y
    set lx [expr {$lx + $x / [llength $loads]}]
    set ly [expr {$ly + $y / [llength $loads]}]
  }
  set location [list [expr {($dx + $lx) / 2.0}] [expr {($dy + $ly) / 2.0}]]
  set buffer eco_slew_$slew_buffers
  set escaped [lmap load $loads {bru_escape $load}]
  insert_buffer -buffer_cell $slew_master -load_pins [bru_pins $escaped] \
    -buffer_name $buffer -net_name ${buffer}_net -location $location
  lappend edits [list insert_buffer -buffer_cell $slew_master -load_pins $escaped \
    -buffer_name $buffer -net_name ${buffer}_net -location $location]
  incr slew_buffers
}
puts "bru: $slew_buffers slew buffers tried"
if {[llength [lsearch -all -index 0 $edits insert_buffer]] > 200} {
  utl::error FLW 934 "The ECO would add [llength [lsearch -all -index 0 $edits insert_buffer]] buffers; that many belong to the stages before routing."
}

# Report the swaps and the result
set changed 0
dict for {name master} [bru_masters $block] {
  if {![dict exists $before $name]} {
    if {![regexp {^eco_(hold|slew|skew|clock|branch)_[0-9]+} $name]} {
      utl::error FLW 931 "The ECO added $name, which is not one of its buffers."
    }
    continue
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
set inserted [llength [lsearch -all -index 0 $edits insert_buffer]]
if {[dict size [bru_masters $block]] != [dict size $before] + $inserted} {
  utl::error FLW 932 "The ECO changed the number of instances by more than its $inserted buffers."
}
puts "bru: $changed cells swapped in all ($setup_swaps for setup, $slew_swaps for slew, $hold_swaps for hold), $branches clock branches, $clock_slew_buffers clock slew, $skew_buffers clock delay, $hold_buffers hold and $slew_buffers slew buffers added"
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
  if {[dict exists $before $name] && [dict get $before $name] ne $master} {
    puts $stream [list bru_apply_swap $name [dict get $before $name] $master]
  }
}
close $stream
set edits_file $::env(OBJECTS_DIR)/5_4_eco_buffers.tcl
set stream [open $edits_file w]
puts $stream "# Buffers of the ECO, written by flow/eco.tcl"
foreach command $edits {
  puts $stream $command
}
close $stream
puts "bru: $inserted buffers and [expr {[llength $edits] - $inserted}] pin moves written to $edits_file"
puts "bru: swaps written to $swaps_file"
