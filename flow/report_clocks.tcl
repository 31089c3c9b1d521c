# Clock tree breakdown

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(BRU_STAGE)
set results $::env(BRU_CLOCK_RESULTS)
set output $::env(BRU_CLOCK_DIR)
set path_count 1000
set started [clock seconds]

# Check the session
if {[llength $::env(CORNERS)] != 1} {
  error "clocks: one corner a session, CORNERS is '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
if {$stage ni {4_cts 5_1_grt 6_final}} {
  error "clocks: $stage has no clock tree, use 4_cts, 5_1_grt or 6_final"
}
set database $results/$stage.odb
set constraints $results/$stage.sdc
foreach input [list $database $constraints] {
  if {![file exists $input]} {
    error "clocks: $input missing"
  }
}
file mkdir $output

# Read the database, the constraints that the stage wrote and the parasitics
puts "clocks: $stage at $corner, reading $database"
read_db $database
read_sdc $constraints
if {![get_property [get_clocks clk] is_propagated]} {
  error "clocks: $constraints leaves clk ideal"
}
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $results/$stage.spef
if {$stage eq "6_final"} {
  if {![file exists $spef]} {
    error "clocks: $spef missing"
  }
  read_spef $spef
  set parasitics "extracted, $spef"
} elseif {$stage eq "5_1_grt"} {
  # Rebuild the stage's routes from the guides in the database
  source $::env(BRU_FLOW)/pre_global_route.tcl
  source $::env(BRU_FLOW)/global_route_restore.tcl
  set segments $output/clocks_${stage}_$corner.segments
  if {[bru_write_guide_segments $segments] == 0} {
    error "clocks: $database holds no global-route guides"
  }
  read_global_route_segments $segments
  estimate_parasitics -global_routing
  set parasitics "global route estimate, routes rebuilt from the database guides"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires on M5"
}
puts "clocks: parasitics $parasitics"
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency

# Write JSON values
proc json_list {items} {
  return "\[[join $items {, }]\]"
}

proc json_object {pairs} {
  set fields {}
  foreach {key value} $pairs {
    lappend fields "\"$key\": $value"
  }
  return "{[join $fields {, }]}"
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Summarize a list of clock arrivals
proc spread {values} {
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list count [llength $values] min_ps [format %.1f $least] max_ps [format %.1f $most] \
    mean_ps [format %.1f $mean] skew_ps [format %.1f [expr {$most - $least}]]]
}

proc spread_text {figures} {
  return [format "%5d pins, insertion %6.1f to %6.1f ps, mean %6.1f, skew %6.1f ps" [dict get $figures count] \
    [dict get $figures min_ps] [dict get $figures max_ps] [dict get $figures mean_ps] [dict get $figures skew_ps]]
}

# Name a database object as the timer does
# The database keeps bus brackets in names escaped (read_q\[0\]), and the timer does not.
proc sta_name {name} {
  return [string map {\\ ""} $name]
}

# Find the clock gate above a clock net
# The tree is walked up through buffers and inverters. A net reached from the clock port without a
# gate is ungated.
set block [ord::get_db_block]
set gate_of_net {}
proc gate_above {net} {
  global gate_of_net
  set name [sta_name [$net getName]]
  if {[dict exists $gate_of_net $name]} {
    return [dict get $gate_of_net $name]
  }
  set gate ""
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && $driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [sta_name [$inst getName]]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          set gate [gate_above [$term getNet]]
          break
        }
      }
    }
  }
  dict set gate_of_net $name $gate
  return $gate
}

# Measure every clock
# The late arrival of the rising edge is read at each sink, as the final figures of the flow are.
set clock_figures {}
set text {}
set clock_pin_of {}
set arrival_of {}
set failures {}
foreach clock_name {clk cfg_clk} {
  set registers {}
  set macros {}
  set branches {}
  set missing 0
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival) > 1e6} {
      incr missing
      continue
    }
    set inst_name [get_full_name [get_cells -of_objects $pin]]
    dict set clock_pin_of $inst_name $pin
    dict set arrival_of $inst_name $arrival
    set term [sta::sta_to_db_pin $pin]
    if {[[[$term getInst] getMaster] isBlock]} {
      lappend macros $arrival
      continue
    }
    lappend registers $arrival
    set gate [gate_above [$term getNet]]
    if {$gate eq ""} {
      set gate "ungated"
    }
    dict lappend branches $gate $arrival
  }
  if {$missing > 0 || [llength $registers] == 0} {
    lappend failures $clock_name
    puts "clocks: FAIL $clock_name: [llength $registers] register pins timed, $missing without an arrival"
    continue
  }

  lappend text "Clock $clock_name"
  set register_figures [spread $registers]
  lappend text "  registers       [spread_text $register_figures]"
  set macro_figures null
  if {[llength $macros] > 0} {
    set macro_spread [spread $macros]
    set macro_figures [json_object $macro_spread]
    lappend text "  macros          [spread_text $macro_spread]"
  }

  # Group the registers by their clock gate
  set branch_figures {}
  foreach gate [lsort [dict keys $branches]] {
    set figures [spread [dict get $branches $gate]]
    lappend branch_figures $gate [json_object $figures]
    lappend text [format "  %-40s %s" $gate [spread_text $figures]]
  }
  lappend clock_figures $clock_name [json_object [list registers [json_object $register_figures] \
    macros $macro_figures branches [json_object $branch_figures]]]
  lappend text ""
}

# Measure the port registers of clk against the mean arrival
# Port budgets count from the mean late arrival at clk's registers (the SDC's at_mean_arrival), so a
# register that a data port reaches through logic, or that reaches an output, sees its distance from
# that mean as port skew. This is the tree stage's estimate of that figure, not sign-off's check. The
# registers are the ends of the timed paths from the data inputs and the starts of those to the
# outputs; the mean is over every register clock pin of clk, the macros' included.
set port_figures null
set clk_arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  set inst_name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $arrival_of $inst_name]} {
    lappend clk_arrivals [dict get $arrival_of $inst_name]
  }
}
# The clock ports and the test ports (held by case analysis in func, or scan data) are left out.
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {clk cfg_clk scan_en test_mode} && ![string match scan_in* $name]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend data_outputs $port
  }
}
set port_registers {}
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
  if {[llength $cell]} {
    dict set port_registers [get_full_name $cell] 1
  }
}
foreach path [find_timing_paths -to $data_outputs -path_delay max -group_path_count 100000 \
                -endpoint_path_count 100 -unique_paths_to_endpoint] {
  set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
  if {[llength $cell]} {
    dict set port_registers [get_full_name $cell] 1
  }
}
set port_distances {}
foreach pin [all_registers -clock clk -clock_pins] {
  set inst_name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $port_registers $inst_name] && [dict exists $arrival_of $inst_name]} {
    lappend port_distances [list [dict get $arrival_of $inst_name] $inst_name]
  }
}
if {[llength $clk_arrivals] == 0 || [llength $port_distances] == 0} {
  lappend failures port_registers
  puts "clocks: FAIL no port register of clk with an arrival"
} else {
  set mean [expr {[tcl::mathop::+ {*}$clk_arrivals] / double([llength $clk_arrivals])}]
  set worst 0.0
  set worst_name ""
  foreach entry $port_distances {
    lassign $entry arrival name
    if {abs($arrival - $mean) > abs($worst)} {
      set worst [expr {$arrival - $mean}]
      set worst_name $name
    }
  }
  set port_spread [spread [lmap entry $port_distances {lindex $entry 0}]]
  set farthest [lrange [lsort -real -decreasing -command [list apply {{mean first second} {
      expr {abs($first - $mean) < abs($second - $mean) ? -1 : abs($first - $mean) > abs($second - $mean)}}} $mean] \
      -index 0 $port_distances] 0 4]
  set port_figures [json_object [list count [llength $port_distances] mean_all_ps [format %.1f $mean] \
    worst_from_mean_ps [format %.1f $worst] worst_register [json_string $worst_name] \
    min_ps [dict get $port_spread min_ps] max_ps [dict get $port_spread max_ps]]]
  lappend text [format "Port registers of clk: %d, arrival %.1f to %.1f ps; mean over all registers %.1f ps; farthest %+.1f ps from it (%s)" \
    [llength $port_distances] [dict get $port_spread min_ps] [dict get $port_spread max_ps] $mean $worst $worst_name]
  foreach entry $farthest {
    lassign $entry arrival name
    lappend text [format "  %+6.1f ps  %s" [expr {$arrival - $mean}] $name]
  }
  lappend text ""
}

# Take the local skew of the worst paths between registers
# Port paths are left out, since at the fast corner the port budgets hold every one of the worst
# setup paths, and so are the crossings bounded with -ignore_clock_latency. Both ends use the same
# late arrival as the insertion figures, so the skew carries neither the early and late split nor
# the CRPR credit of the check.
set local_figures {}
set launch_pins [all_registers -clock_pins]
set capture_pins [all_registers -data_pins]
foreach {check path_delay} {setup max hold min} {
  set skews {}
  set pairs {}
  set skipped 0
  # Copy each path's figures out first, because a later timer query can free the path objects
  set ranked {}
  foreach path [find_timing_paths -from $launch_pins -to $capture_pins -path_delay $path_delay \
                  -group_path_count $path_count -endpoint_path_count 1] {
    set start [get_cells -quiet -of_objects [get_property $path startpoint]]
    set end [get_cells -quiet -of_objects [get_property $path endpoint]]
    lappend ranked [list [get_property $path slack] [$path is_path_delay] \
      [expr {[llength $start] ? [get_full_name $start] : ""}] [expr {[llength $end] ? [get_full_name $end] : ""}]]
  }
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$path_count - 1}]] {
    lassign $entry slack exception launch capture
    if {$exception || ![dict exists $arrival_of $launch] || ![dict exists $arrival_of $capture]} {
      incr skipped
      continue
    }
    set skew [expr {[dict get $arrival_of $capture] - [dict get $arrival_of $launch]}]
    lappend skews $skew
    lappend pairs [list $skew $launch $capture $slack]
  }
  if {[llength $skews] == 0} {
    lappend failures "local_$check"
    puts "clocks: FAIL no $check path between two clocked cells"
    continue
  }
  set figures [spread $skews]
  set extremes {}
  foreach pair [lrange [lsort -real -decreasing -command {apply {{first second} {
      expr {abs($first) < abs($second) ? -1 : abs($first) > abs($second)}}}} -index 0 $pairs] 0 4] {
    lassign $pair skew launch capture slack
    lappend extremes [json_object [list skew_ps [format %.1f $skew] slack_ps [format %.1f $slack] \
      launch [json_string $launch] capture [json_string $capture]]]
  }
  lappend local_figures $check [json_object [list paths [llength $skews] skipped $skipped \
    min_ps [dict get $figures min_ps] max_ps [dict get $figures max_ps] mean_ps [dict get $figures mean_ps] \
    largest [json_list $extremes]]]
  lappend text [format "Local skew, worst %d %s paths between registers: %d pairs (%d skipped), %.1f to %.1f ps, mean %.1f" \
    $path_count $check [llength $skews] $skipped [dict get $figures min_ps] [dict get $figures max_ps] \
    [dict get $figures mean_ps]]
}

# Read the slew at every pin of the clock nets
# A clock net is one that the tree marked CLOCK, from the port to the register clock pins.
set sink_slew 0.0
set sink_pin ""
set tree_slew 0.0
set tree_pin ""
set clock_buffers {}
set gates 0
set unfound {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set name [sta_name "[$inst getName]/[[$term getMTerm] getName]"]
    if {[$term isOutputSignal]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend unfound $name
      continue
    }
    set slew [get_property $pin slew_max]
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_pin_of [sta_name [$inst getName]]]} {
      if {$slew > $sink_slew} {
        set sink_slew $slew
        set sink_pin $name
      }
    } elseif {$slew > $tree_slew} {
      set tree_slew $slew
      set tree_pin $name
    }
  }
}

if {[llength $unfound] > 0} {
  lappend failures slew
  puts "clocks: FAIL [llength $unfound] clock-net pins unknown to the timer, first [lindex $unfound 0]"
}

# Count the tree buffers, the clock gates and the hold buffers
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    incr gates
  } elseif {[regexp {^(BUF|HB|INV)} $master]} {
    set out_net ""
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        set out_net [$term getNet]
      }
    }
    if {$out_net ne "" && $out_net ne "NULL" && [$out_net getSigType] eq "CLOCK"} {
      dict incr clock_buffers $master
    }
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
set clock_buffer_count [tcl::mathop::+ 0 {*}[dict values $clock_buffers]]
if {$clock_buffer_count == 0} {
  lappend failures clock_buffers
  puts "clocks: FAIL no buffer or inverter drives a clock net, so $database holds no tree"
}
lappend text ""
lappend text [format "Slew: %.1f ps at most on a sink clock pin (%s), %.1f ps on the tree's own inputs (%s)" \
  $sink_slew $sink_pin $tree_slew $tree_pin]
lappend text "Cells: $clock_buffer_count clock buffers and inverters ([join [lmap {name number} $clock_buffers \
  {string cat "$number $name"}] {, }]), $gates clock gates, $hold_buffers hold buffers"

# Write the figures
set seconds [expr {[clock seconds] - $started}]
set status [open /proc/[pid]/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> peak_kb
close $status
set json [json_object [list stage [json_string $stage] corner [json_string $corner] \
  parasitics [json_string $parasitics] database [json_string $database] clocks [json_object $clock_figures] \
  port_registers $port_figures local_skew [json_object $local_figures] \
  slew [json_object [list sink_max_ps [format %.1f $sink_slew] sink_pin [json_string $sink_pin] \
    tree_max_ps [format %.1f $tree_slew] tree_pin [json_string $tree_pin]]] \
  cells [json_object [list clock_buffers $clock_buffer_count clock_gates $gates hold_buffers $hold_buffers]] \
  seconds $seconds peak_memory_mb [expr {$peak_kb / 1024}] \
  failures [json_list [lmap name $failures {json_string $name}]]]]
set base $output/clocks_${stage}_$corner
set channel [open $base.json w]
puts $channel $json
close $channel
set header [list "Clock tree of $stage at the $corner corner ($parasitics)" ""]
set channel [open $base.txt w]
puts $channel [join [concat $header $text] \n]
close $channel
puts [join [concat $header $text] \n]
puts "clocks: wrote $base.txt and $base.json, $seconds s, [expr {$peak_kb / 1024}] MB"

if {[llength $failures] > 0} {
  puts "clocks: [llength $failures] failed: [join $failures {, }]"
  exit 1
}
exit 0
