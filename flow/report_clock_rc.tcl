# Clock net parasitics by stage

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(BRU_RC_STAGE)
set results $::env(BRU_RC_RESULTS)
set output $::env(BRU_RC_DIR)
set label [expr {[info exists ::env(BRU_RC_LABEL)] ? $::env(BRU_RC_LABEL) : $stage}]
set started [clock seconds]

# Check the session
if {[llength $::env(CORNERS)] != 1} {
  error "clock_rc: one corner a session, CORNERS is '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
if {$stage ni {4_cts 5_1_grt 6_final}} {
  error "clock_rc: unknown stage $stage"
}
set check [dict get {fast hold slow setup} $corner]
set path_delay [dict get {setup max hold min} $check]
set database $results/$stage.odb
set constraints $results/$stage.sdc
set inputs [list $database $constraints]
if {$stage eq "6_final"} {
  lappend inputs $results/6_final.spef
}
set correction ""
if {[info exists ::env(BRU_RC_CORRECTION)] && $::env(BRU_RC_CORRECTION) ne ""} {
  set correction $::env(BRU_RC_CORRECTION)
  lappend inputs $correction
}
set replacement ""
if {[info exists ::env(BRU_RC_SPEF)] && $::env(BRU_RC_SPEF) ne ""} {
  set replacement $::env(BRU_RC_SPEF)
  lappend inputs $replacement
}
set endpoint_files {}
if {[info exists ::env(BRU_RC_ENDPOINTS)]} {
  set endpoint_files $::env(BRU_RC_ENDPOINTS)
}
foreach input [concat $inputs $endpoint_files] {
  if {![file exists $input]} {
    error "clock_rc: $input missing"
  }
}
set unbuffer [expr {[info exists ::env(BRU_RC_UNBUFFER)] && $::env(BRU_RC_UNBUFFER)}]
if {$unbuffer && $stage ne "5_1_grt"} {
  error "clock_rc: hold buffers are only taken out of the global route's database"
}
file mkdir $output
set prefix $output/$label

# Read the database and the constraints that the stage timed with
puts "clock_rc: $label ($stage) $check at $corner, reading $database"
read_db $database
read_sdc $constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Set the stage's own layers and wire values
# The tree stage estimates clock wires on M5, as its hook does; the global route takes its hook's
# layers and values. A correction comes last, so that it holds whatever the hook sets.
if {$stage eq "4_cts"} {
  set_wire_rc -clock -layer M5
} elseif {$stage eq "5_1_grt"} {
  source $::env(BRU_FLOW)/pre_global_route.tcl
}
if {$correction ne ""} {
  puts "clock_rc: applying $correction"
  source $correction
}

# Rebuild the parasitics that the stage saw
# The global route's estimate comes from the guides stored in the database, as in
# flow/report_correlation.tcl. Both estimates are written as SPEF so that they can be read beside
# the extraction.
set segments ""
if {$stage eq "4_cts"} {
  set spef $prefix.spef
  estimate_parasitics -placement -spef_file $spef
} elseif {$stage eq "5_1_grt"} {
  source $::env(BRU_FLOW)/global_route_restore.tcl
  set segments $prefix.segments
  set routed [bru_write_guide_segments $segments]
  if {$routed == 0} {
    error "clock_rc: $database holds no global-route guides"
  }
  puts "clock_rc: $routed routed nets from the guides"
  read_global_route_segments $segments
  set spef $prefix.spef

  # Take the hold buffers out and route their nets again
  # This gives the hold slack that the repairs started from. The buffers are found by the
  # resizer's instance prefix. remove_buffers took out every buffer of the netlist, the clock
  # tree's among them, whatever list it was given, so the resizer's own command is called and the
  # instance count is checked after it.
  if {$unbuffer} {
    set buffers [get_cells -quiet hold*]
    if {[llength $buffers] == 0} {
      error "clock_rc: no hold buffer (hold*) in $database"
    }
    set before [llength [$block getInsts]]
    puts "clock_rc: removing [llength $buffers] hold buffers"
    global_route -start_incremental
    rsz::remove_buffers_cmd $buffers
    global_route -end_incremental
    set removed [expr {$before - [llength [$block getInsts]]}]
    if {$removed != [llength $buffers]} {
      error "clock_rc: $removed instances removed for [llength $buffers] hold buffers"
    }
  }
  if {$replacement eq ""} {
    estimate_parasitics -global_routing -spef_file $spef
  }
} else {
  set spef $results/6_final.spef
  read_spef $spef
}

# Read a SPEF in place of the estimate
# This times the stage on parasitics put together elsewhere, for example the global route's
# estimate with the extracted clock nets in it. A read_spef after the estimate would leave the
# nets that the file lacks without parasitics.
if {$replacement ne ""} {
  if {$stage ne "5_1_grt"} {
    error "clock_rc: a SPEF only replaces the global route's estimate"
  }
  puts "clock_rc: reading $replacement in place of the estimate"
  read_spef $replacement
  set spef $replacement
}

# Time the design
# The arrivals below are read pin by pin, and reading one before the timer has run crashes it.
report_worst_slack -$path_delay

# Walk the tree of clk from its port
# A net below a clock gate is gated. A net that drives register clock pins is a leaf, and the global
# router routes leaves on the signal layers, whatever the clock layer range.
proc bru_walk_clock {block} {
  set root [[$block findBTerm clk] getNet]
  set queue [list [list $root 0 0 [list clk port]]]
  set walked {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net depth gated driver
    set loads {}
    set counts {buffer 0 gate 0 register 0 macro 0 dummy 0}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [[[$iterm getInst] getMaster] getName]]
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$master isBlock]} {
        dict incr counts macro
      } elseif {[string match ICG* $name]} {
        dict incr counts gate
        lappend queue [list [[$inst findITerm GCLK] getNet] [expr {$depth + 1}] 1 ""]
      } elseif {[regexp {^(BUF|INV)} $name] && [[$iterm getMTerm] getName] eq "A"} {
        set out [$inst findITerm Y]
        if {[$out getNet] eq "NULL"} {
          dict incr counts dummy
        } else {
          dict incr counts buffer
          lappend queue [list [$out getNet] [expr {$depth + 1}] $gated ""]
        }
      } else {
        dict incr counts register
      }
    }
    if {$depth == 0} {
      set class root
    } elseif {[dict get $counts register] > 0} {
      set class [expr {$gated ? "gated leaf" : "leaf"}]
    } elseif {$gated} {
      set class "gated trunk"
    } elseif {[dict get $counts gate] + [dict get $counts macro] > 0} {
      set class "gate feed"
    } else {
      set class trunk
    }
    lappend walked [list $net $class $depth $driver $loads $counts]
  }
  return $walked
}
set clock_nets [bru_walk_clock $block]
puts "clock_rc: [llength $clock_nets] nets in the tree of clk"

# Give a rising arrival at this corner's check, ps
proc bru_arrival {pin path_delay} {
  set value [get_property $pin arrival_${path_delay}_rise]
  if {abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Sum the routed wire of a net by layer, and its vias by cut layer
proc bru_routed_lengths {net units} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set cut [[[$shape getVia] getBottomLayer] getUpperLayer]
        } else {
          set cut [[$via getBottomLayer] getUpperLayer]
        }
        dict incr lengths [$cut getName]
      } else {
        set width [expr {[$shape xMax] - [$shape xMin]}]
        set height [expr {[$shape yMax] - [$shape yMin]}]
        set length [expr {double(max($width, $height) - min($width, $height)) / $units}]
        set layer [[$shape getTechLayer] getName]
        dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
      }
    }
  }
  return $lengths
}

# Give the routed lengths of a net as table fields
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set cuts {V1 V2 V3 V4 V5 V6 V7 V8}
proc bru_length_fields {net units layers cuts} {
  set lengths [bru_routed_lengths $net $units]
  set fields {}
  foreach layer $layers {
    lappend fields [format %.3f [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]]
  }
  foreach cut $cuts {
    lappend fields [expr {[dict exists $lengths $cut] ? [dict get $lengths $cut] : 0}]
  }
  return $fields
}

# Write one line a clock net and one a clock load
# Arrivals are the rising clock edge at this corner's check: the driver pin, and the earliest,
# mean and latest load. Routed lengths come from the final database only; the global route's
# lengths are read from its segment file.
set units [$block getDbUnitsPerMicron]
set length_header [concat [lmap layer $layers {string cat len_$layer}] [lmap cut $cuts {string cat via_$cut}]]
set channel [open $prefix.clock_nets.tsv w]
set pin_channel [open $prefix.clock_pins.tsv w]
set header [list net class depth driver driver_cell fanout buffers gates registers macros dummies \
  driver_arrival_ps load_min_ps load_mean_ps load_max_ps]
if {$stage eq "6_final"} {
  lappend header {*}$length_header
}
puts $channel [join $header \t]
puts $pin_channel "pin\tnet\tarrival_ps"
set unmatched 0
set clock_names {}
foreach entry $clock_nets {
  lassign $entry net class depth driver loads counts
  lassign $driver driver_name driver_cell
  dict set clock_names [$net getName] 1
  set driver_pin [sta::find_pin $driver_name]
  if {$driver_pin eq "NULL"} {
    incr unmatched
    continue
  }
  set driver_arrival [bru_arrival $driver_pin $path_delay]
  set arrivals {}
  foreach load $loads {
    set pin [sta::find_pin $load]
    if {$pin eq "NULL"} {
      incr unmatched
      continue
    }
    set arrival [bru_arrival $pin $path_delay]
    if {$arrival ne ""} {
      lappend arrivals $arrival
      puts $pin_channel "$load\t[$net getName]\t[format %.3f $arrival]"
    }
  }
  set line [list [$net getName] $class $depth [get_full_name $driver_pin] $driver_cell [llength $loads] \
    {*}[lmap kind {buffer gate register macro dummy} {dict get $counts $kind}]]
  if {$driver_arrival eq "" || [llength $arrivals] == 0} {
    lappend line "" "" "" ""
  } else {
    set total 0.0
    foreach arrival $arrivals {
      set total [expr {$total + $arrival}]
    }
    lappend line [format %.3f $driver_arrival] [format %.3f [tcl::mathfunc::min {*}$arrivals]] \
      [format %.3f [expr {$total / [llength $arrivals]}]] [format %.3f [tcl::mathfunc::max {*}$arrivals]]
  }
  if {$stage eq "6_final"} {
    lappend line {*}[bru_length_fields $net $units $layers $cuts]
  }
  puts $channel [join $line \t]
}
close $channel
close $pin_channel
if {$unmatched > 0} {
  error "clock_rc: $unmatched clock pins of the database not found by the timer"
}
puts "clock_rc: wrote $prefix.clock_nets.tsv and $prefix.clock_pins.tsv"

# Sample the routed signal nets
# Every Nth routed signal net in database order is measured the same way, so that the layer
# values fitted on the clock nets can be set against those of the data wires.
if {$stage eq "6_final" && [info exists ::env(BRU_RC_SAMPLE)] && $::env(BRU_RC_SAMPLE) > 0} {
  set channel [open $prefix.signal_nets.tsv w]
  puts $channel [join [concat net fanout $length_header] \t]
  set index 0
  set sampled 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $clock_names [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[incr index] % $::env(BRU_RC_SAMPLE) != 0} {
      continue
    }
    set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    puts $channel [join [concat [list [$net getName] $fanout] [bru_length_fields $net $units $layers $cuts]] \t]
    incr sampled
  }
  close $channel
  puts "clock_rc: $sampled signal nets sampled, wrote $prefix.signal_nets.tsv"
}

# List the endpoints within the bound, worst slack first
set bound [expr {[info exists ::env(BRU_RC_BOUND)] ? $::env(BRU_RC_BOUND) : 40}]
set listed {}
foreach path [find_timing_paths -path_delay $path_delay -slack_max $bound -group_path_count 1000000 \
                -endpoint_path_count 1 -sort_by_slack] {
  set name [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $listed $name] || $slack < [dict get $listed $name]} {
    dict set listed $name $slack
  }
}
set channel [open $prefix.${check}_slack.tsv w]
puts $channel "endpoint\tslack_ps"
foreach {name slack} [lsort -real -stride 2 -index 1 $listed] {
  puts $channel "$name\t[format %.3f $slack]"
}
close $channel
puts "clock_rc: [dict size $listed] $check endpoints under $bound ps, wrote $prefix.${check}_slack.tsv"

# Write the worst path to each endpoint asked for
# The endpoints are those of the given files and those of this session's own list under the path
# bound, if one is set. A name is looked up exactly, because a bus bit does not match as a pattern.
set wanted {}
if {[info exists ::env(BRU_RC_PATH_BOUND)] && $::env(BRU_RC_PATH_BOUND) ne ""} {
  foreach {name slack} $listed {
    if {$slack < $::env(BRU_RC_PATH_BOUND)} {
      lappend wanted $name
    }
  }
}
foreach endpoint_file $endpoint_files {
  set file_channel [open $endpoint_file]
  foreach line [split [string trim [read $file_channel]] \n] {
    set name [lindex [split $line \t] 0]
    if {$name ne "" && $name ne "endpoint"} {
      lappend wanted $name
    }
  }
  close $file_channel
}
set wanted [lsort -unique $wanted]
set objects {}
set missing {}
foreach name $wanted {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend missing $name
  } else {
    lappend objects $pin
  }
}
if {[llength $missing] > 0} {
  error "clock_rc: [llength $missing] endpoints not found in $stage, first [lindex $missing 0]"
}
if {[llength $objects] == 0} {
  error "clock_rc: no endpoint asked for, so no path is written"
}
report_checks -path_delay $path_delay -to $objects -group_path_count [expr {4 * [llength $objects]}] \
  -endpoint_path_count 1 -format json > $prefix.${check}.json
puts "clock_rc: wrote [llength $objects] $check paths to $prefix.${check}.json"

# Record the session
set status [open /proc/[pid]/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> peak_kb
close $status
set channel [open $prefix.info w]
puts $channel "label\t$label"
puts $channel "stage\t$stage"
puts $channel "check\t$check"
puts $channel "corner\t$corner"
puts $channel "database\t$database"
puts $channel "correction\t$correction"
puts $channel "replacement\t$replacement"
puts $channel "unbuffered\t$unbuffer"
puts $channel "parasitics_file\t$spef"
puts $channel "segments_file\t$segments"
puts $channel "units_per_micron\t$units"
puts $channel "clock_nets\t[llength $clock_nets]"
puts $channel "worst_slack_ps\t[format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $path_delay]]]"
puts $channel "seconds\t[expr {[clock seconds] - $started}]"
puts $channel "peak_memory_mb\t[expr {$peak_kb / 1024}]"
close $channel
puts "clock_rc: $label done, [expr {[clock seconds] - $started}] s, [expr {$peak_kb / 1024}] MB"
