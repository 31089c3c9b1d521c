# Port slacks of the routed block under one SDC

set results $::env(HANDOFF_RESULTS)
set sdc $::env(HANDOFF_CHECK_SDC)
set report $::env(HANDOFF_CHECK_REPORT)

# Read the routed block
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $results/6_final.v
link_design bru
read_spef $::env(HANDOFF_SPEF)

# Read the constraints with the built tree
set ::clock_tree_built 1
read_sdc $sdc
if {$::env(HANDOFF_CHECK_SELF_CONTAINED) && [info procs at_mean_arrival] ne ""} {
  error "$sdc defines at_mean_arrival, so it is not self-contained"
}

# Write each port's worst setup and hold slack
# A clock port or a port held by case analysis is listed as such, and "none" stands for a check
# that no path reaches.
proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return [format %.3f $value]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set out [open $report w]
set timed 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports} {
    puts $out "port $name $direction clock - -"
  } elseif {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
    puts $out "port $name $direction constant - -"
  } else {
    puts $out "port $name $direction timed [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]"
    incr timed
  }
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $out "design worst [slack_text $setup] [slack_text $hold]"
close $out
puts "handoff_sdc: $timed timed ports in $report"
