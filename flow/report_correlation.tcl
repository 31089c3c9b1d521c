# Stage timing correlation

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(BRU_STAGE)
set check $::env(BRU_CHECK)
set results $::env(BRU_CORRELATION_RESULTS)
set output $::env(BRU_CORRELATION_DIR)
set count $::env(BRU_CORRELATION_COUNT)
set reference $::env(BRU_CORRELATION_REFERENCE)
set started [clock seconds]

# Check the session
if {[llength $::env(CORNERS)] != 1} {
  error "correlation: one corner a session, CORNERS is '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
if {$stage ni {3_place 4_cts 5_1_grt 6_final}} {
  error "correlation: unknown stage $stage"
}
if {$check ni {setup hold}} {
  error "correlation: unknown check $check"
}
set path_delay [dict get {setup max hold min} $check]
set database $results/$stage.odb
set constraints [expr {$stage eq "3_place" ? "$::env(BRU_FLOW)/constraints/bru_func.sdc" : "$results/$stage.sdc"}]
foreach input [list $database $constraints] {
  if {![file exists $input]} {
    error "correlation: $input missing"
  }
}
set spef $results/6_final.spef
if {$stage eq "6_final" && ![file exists $spef]} {
  error "correlation: $spef missing, so the routed stage has no extracted parasitics"
}
file mkdir $output
set prefix $output/${check}_$stage

# Read the database and the constraints that the stage timed with
# From the tree on, each stage wrote the SDC that it timed with. Its port budgets refer to the
# register clock pin that the tree stage found at the mean arrival, while a fresh read would pick
# a pin again in each session and at each corner (16 ps on the tree stage's worst port slack). The
# placement stage's 3_place.sdc is a copy of the floorplan's and lacks the lock-up latch's bound,
# so placement reads the functional constraints with ideal clocks, as its hook did.
puts "correlation: $stage $check at $corner, reading $database"
read_db $database
set ::clock_tree_built 0
read_sdc $constraints
set clocks [expr {[get_property [get_clocks clk] is_propagated] ? "propagated" : "ideal"}]
source $::env(PLATFORM_DIR)/setRC.tcl

# Rebuild the parasitics that the stage saw
# Each estimate is also written as SPEF, from which the wire resistance and capacitance are summed
# as they are from the routed stage's extraction. Timing stays on the estimate in memory, because
# the SPEF read back moved the worst slack of a global-route estimate by 2 ps. The tree stage
# estimates clock wires on M5, as its hook does.
switch $stage {
  3_place {
    set parasitics "placement estimate"
    estimate_parasitics -placement -spef_file $prefix.spef
    set parasitics_file $prefix.spef
  }
  4_cts {
    set parasitics "placement estimate, clock wires on M5"
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $prefix.spef
    set parasitics_file $prefix.spef
  }
  5_1_grt {
    # Rebuild the stage's routes from the guides in the database
    # A fresh session has no routes, so estimate_parasitics -global_routing would refuse (EST-0005),
    # and routing again differs from the stage's incremental routes after its repair (21 ps on the
    # worst setup slack).
    set parasitics "global route estimate, routes rebuilt from the database guides"
    source $::env(BRU_FLOW)/pre_global_route.tcl
    source $::env(BRU_FLOW)/global_route_restore.tcl
    set nets [bru_write_guide_segments $prefix.segments]
    if {$nets == 0} {
      error "correlation: $database holds no global-route guides"
    }
    puts "correlation: $nets routed nets from the guides"
    read_global_route_segments $prefix.segments
    estimate_parasitics -global_routing -spef_file $prefix.spef
    set parasitics_file $prefix.spef
  }
  6_final {
    set parasitics "extracted, $spef"
    read_spef $spef
    set parasitics_file $spef
  }
}
puts "correlation: clocks $clocks, parasitics $parasitics"

# Find a pin or a port by its full name
# The name is looked up exactly, because a bus bit such as scan_in[15] does not match as a pattern.
proc pin_by_name {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return ""
  }
  return $pin
}

# Name the net of a pin
# A port's net is reached through its terminal, since get_nets does not take the top-level pin.
proc net_name {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name [[$pin term] net]]
  }
  return [get_full_name [$pin net]]
}

# Pick the worst endpoints on the reference stage
set endpoint_file $output/${check}_endpoints.txt
set pair_file $output/${check}_pairs.tsv
if {$reference} {
  set worst {}
  foreach path [find_timing_paths -path_delay $path_delay -group_path_count $count -endpoint_path_count 1 \
                  -sort_by_slack] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  set ranked [lsort -real -stride 2 -index 1 $worst]
  set endpoints [lrange [dict keys $ranked] 0 [expr {$count - 1}]]
  if {[llength $endpoints] < $count} {
    error "correlation: only [llength $endpoints] timed $check endpoints, $count asked"
  }
  set channel [open $endpoint_file w]
  puts $channel [join $endpoints \n]
  close $channel
  puts [format "correlation: picked the %d worst %s endpoints, %.2f to %.2f ps" $count $check \
    [dict get $ranked [lindex $endpoints 0]] [dict get $ranked [lindex $endpoints end]]]
} else {
  if {![file exists $endpoint_file]} {
    error "correlation: $endpoint_file missing, so the reference stage has not run"
  }
  set channel [open $endpoint_file]
  set endpoints [split [string trim [read $channel]] \n]
  close $channel
}

# Match every endpoint on this stage
set objects {}
set unmatched {}
foreach name $endpoints {
  set object [pin_by_name $name]
  if {[llength $object] == 0} {
    lappend unmatched $name
  } else {
    lappend objects $object
  }
}
if {[llength $unmatched] > 0} {
  puts "correlation: [llength $unmatched] of [llength $endpoints] endpoints not found in $stage:"
  foreach name [lrange $unmatched 0 19] {
    puts "  $name"
  }
  error "correlation: endpoints unmatched in $stage"
}

# Write the worst path to each endpoint
set paths_file $prefix.json
report_checks -path_delay $path_delay -to $objects -group_path_count [expr {4 * $count}] \
  -endpoint_path_count 1 -format json > $paths_file
puts "correlation: wrote $paths_file"

# List the wires of the reference paths, driver to load
if {$reference} {
  set pairs {}
  foreach path [find_timing_paths -path_delay $path_delay -to $objects -group_path_count [expr {4 * $count}] \
                  -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {$previous ne "" && [$previous is_driver] && [$pin is_load]} {
        set net [net_name $pin]
        lappend pairs [list $endpoint $net [get_full_name $previous] [get_full_name $pin]]
      }
      set previous $pin
    }
  }
  set channel [open $pair_file w]
  puts $channel "endpoint\tnet\tdriver\tload"
  foreach pair $pairs {
    puts $channel [join $pair \t]
  }
  close $channel
  puts "correlation: [llength $pairs] wires on the reference paths"
}

# Measure each reference wire on this stage
# The load's arrival less the driver's, per transition, is the wire delay that the timer used. A
# wire whose pins are gone (repair rebuffered it) is marked absent.
set channel [open $pair_file]
gets $channel
set pair_lines [split [string trim [read $channel]] \n]
close $channel
set wire_file ${prefix}_wires.tsv
set wire_channel [open $wire_file w]
puts $wire_channel "net\tdriver\tload\tpresent\tfanout\twire_ps"
set measured {}
set absent 0
foreach line $pair_lines {
  lassign [split $line \t] endpoint net driver load
  set key "$net\t$driver\t$load"
  if {[dict exists $measured $key]} {
    continue
  }
  dict set measured $key 1
  set driver_pin [pin_by_name $driver]
  set load_pin [pin_by_name $load]
  if {$driver_pin eq "" || $load_pin eq "" || [net_name $driver_pin] ne $net || [net_name $load_pin] ne $net} {
    puts $wire_channel "$net\t$driver\t$load\t0\t\t"
    incr absent
    continue
  }
  set net_object [expr {[$load_pin is_top_level_port] ? [[$load_pin term] net] : [$load_pin net]}]
  set fanout [llength [get_pins -quiet -of_objects $net_object -filter "direction == input"]]
  set delay ""
  foreach edge {rise fall} {
    set at_load [get_property $load_pin arrival_${path_delay}_$edge]
    set at_driver [get_property $driver_pin arrival_${path_delay}_$edge]
    if {abs($at_load) > 1e6 || abs($at_driver) > 1e6} {
      continue
    }
    set difference [expr {$at_load - $at_driver}]
    if {$delay eq "" || $difference > $delay} {
      set delay $difference
    }
  }
  puts $wire_channel "$net\t$driver\t$load\t1\t$fanout\t[expr {$delay eq "" ? "" : [format %.3f $delay]}]"
}
close $wire_channel
puts "correlation: [dict size $measured] wires measured, $absent absent in $stage"
if {$reference && $absent > 0} {
  error "correlation: $absent wires of the reference paths not found on the reference stage"
}

# Record the session
set status [open /proc/[pid]/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> peak_kb
close $status
set worst_slack [sta::time_sta_ui [sta::worst_slack_cmd $path_delay]]
set total_slack [sta::time_sta_ui [sta::total_negative_slack_cmd $path_delay]]
set channel [open $prefix.info w]
puts $channel "stage\t$stage"
puts $channel "check\t$check"
puts $channel "corner\t$corner"
puts $channel "clocks\t$clocks"
puts $channel "parasitics\t$parasitics"
puts $channel "parasitics_file\t$parasitics_file"
puts $channel "database\t$database"
puts $channel "constraints\t$constraints"
puts $channel "reference\t$reference"
puts $channel "endpoints\t[llength $endpoints]"
puts $channel "worst_slack_ps\t[format %.3f $worst_slack]"
puts $channel "total_negative_slack_ps\t[format %.3f $total_slack]"
puts $channel "seconds\t[expr {[clock seconds] - $started}]"
puts $channel "peak_memory_mb\t[expr {$peak_kb / 1024}]"
close $channel
puts [format "correlation: %s %s done, worst slack %.2f ps, total %.1f ps, %d s, %d MB" $stage $check \
  $worst_slack $total_slack [expr {[clock seconds] - $started}] [expr {$peak_kb / 1024}]]
