# Hold buffer breakdown

set step $::env(BRU_HOLD_STEP)
set database $::env(BRU_HOLD_DATABASE)
set output $::env(BRU_HOLD_DIR)
set started [clock seconds]

# Check the session
if {$step ni {buffers through native}} {
  error "hold_buffers: unknown step '$step', use buffers, through or native"
}
if {![file exists $database]} {
  error "hold_buffers: $database missing"
}
file mkdir $output
set stem [file rootname [file tail $database]]

# Name a database object as the timer does
# The database keeps bus brackets in names escaped (read_q\[0\]), and the timer does not.
proc sta_name {name} {
  return [string map {\\ ""} $name]
}

proc is_hold_buffer {inst} {
  return [regexp {^(hold[0-9]+|eco_hold_[0-9]+)$} [$inst getName]]
}

# Name the kind of a load pin: an endpoint class, or logic that the path goes on through
proc pin_class {term} {
  set inst [$term getInst]
  set master [[$inst getMaster] getName]
  set pin [[$term getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return "macro [regsub {\[[0-9]+\]$} $pin {}]"
  }
  if {[string match SDF* $master]} {
    return [expr {$pin eq "SI" ? "scan SI" : ($pin eq "D" ? "flop D" : "other $master/$pin")}]
  }
  if {[regexp {^(DFF|DHL|DLL|ICG)} $master]} {
    return [expr {$pin eq "D" && [string match DFF* $master] ? "flop D" : "other [regsub {_ASAP7.*} $master {}]/$pin"}]
  }
  return logic
}

# Follow a hold buffer through the hold buffers after it to the pins that it feeds
proc downstream {inst} {
  set found {}
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set pending [lassign $pending buffer]
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL"} {
      error "hold_buffers: [$buffer getName] drives nothing"
    }
    foreach bterm [$net getBTerms] {
      lappend found [list [$bterm getName] "output port"]
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set load [$term getInst]
      if {[is_hold_buffer $load]} {
        lappend pending $load
      } else {
        lappend found [list [sta_name "[$load getName]/[[$term getMTerm] getName]"] [pin_class $term]]
      }
    }
  }
  return $found
}

# Check the timing steps' inputs and read the corner's libraries
if {$step ne "buffers"} {
  set mode [expr {[info exists ::env(BRU_HOLD_MODE)] ? $::env(BRU_HOLD_MODE) : "func"}]
  if {[llength $::env(CORNERS)] != 1} {
    error "hold_buffers: one corner a session, CORNERS is '$::env(CORNERS)'"
  }
  set constraints $::env(BRU_FLOW)/constraints/bru_$mode.sdc
  set inputs [list $constraints]
  if {$step eq "native"} {
    set final_table $::env(BRU_HOLD_BUFFERS)
    set through_table $::env(BRU_HOLD_THROUGH)
    lappend inputs $final_table $through_table
  }
  foreach input $inputs {
    if {![file exists $input]} {
      error "hold_buffers: $input missing"
    }
  }
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  suppress_message STA 1010
  set corner $::env(CORNERS)
}

# Read the database and list its hold buffers
puts "hold_buffers: $step step, reading $database"
read_db $database
set block [ord::get_db_block]
set buffers {}
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst]} {
    lappend buffers $inst
  }
}
if {[llength $buffers] == 0} {
  error "hold_buffers: $database holds no hold buffer (hold<n> or eco_hold_<n>)"
}
puts "hold_buffers: [llength $buffers] hold buffers"

# Write each buffer with the pins that it feeds
# A buffer whose pins include logic protects an endpoint further on, which the through step finds
# with the timer.
if {$step eq "buffers"} {
  set table $output/buffers_$stem.tsv
  set channel [open $table w]
  puts $channel [join {buffer master origin feeds pins classes} \t]
  set through 0
  foreach inst $buffers {
    set origin [expr {[string match eco_* [$inst getName]] ? "eco" : "repair"}]
    set loads [downstream $inst]
    set feeds [expr {"logic" in [lmap load $loads {lindex $load 1}] ? "logic" : "endpoints"}]
    if {$feeds eq "logic"} {
      incr through
    }
    puts $channel [join [list [$inst getName] [[$inst getMaster] getName] $origin $feeds \
      [join [lmap load $loads {lindex $load 0}] ,] [join [lmap load $loads {lindex $load 1}] ,]] \t]
  }
  close $channel
  puts "hold_buffers: wrote $table, $through buffers feed logic, [expr {[clock seconds] - $started}] s"
  exit 0
}

# Time the database as the repairs did
set ::clock_tree_built 1
read_sdc $constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
puts "hold_buffers: $mode mode at $corner, placement estimate with clock wires on M5"
puts [format "hold_buffers: worst hold slack %.2f ps with the buffers" [worst_slack -min]]

# Find the endpoint protected by each buffer that feeds logic
# This runs in a session of its own, because each path search through a pin leaves that pin
# constrained, and remove_buffers then refuses the buffer (RSZ-0097).
if {$step eq "through"} {
  set through_table $output/through_${stem}_${mode}_$corner.tsv
  set channel [open $through_table w]
  puts $channel [join {buffer endpoint slack} \t]
  set count 0
  foreach inst $buffers {
    set loads [downstream $inst]
    if {"logic" ni [lmap load $loads {lindex $load 1}]} {
      continue
    }
    set pin [sta::find_pin [sta_name "[$inst getName]/Y"]]
    set paths [find_timing_paths -through $pin -path_delay min]
    if {[llength $paths] == 0} {
      puts $channel [join [list [$inst getName] - -] \t]
    } else {
      set path [lindex $paths 0]
      puts $channel [join [list [$inst getName] [get_full_name [get_property $path endpoint]] \
        [format %.2f [get_property $path slack]]] \t]
    }
    incr count
    if {$count % 500 == 0} {
      puts "hold_buffers: $count buffers traced through logic, [expr {[clock seconds] - $started}] s"
    }
  }
  close $channel
  puts "hold_buffers: wrote $through_table, $count buffers traced through logic, [expr {[clock seconds] - $started}] s"
  exit 0
}

# Collect the endpoints of the final database's buffers
# Each is timed below with the repairs' buffers removed.
set endpoints {}
set channel [open $final_table]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name master origin feeds pins classes
  if {$feeds eq "endpoints"} {
    foreach pin [split $pins ,] {
      dict set endpoints $pin 1
    }
  }
}
close $channel
set channel [open $through_table]
gets $channel
while {[gets $channel line] >= 0} {
  set pin [lindex [split $line \t] 1]
  if {$pin ne "-"} {
    dict set endpoints $pin 1
  }
}
close $channel

# Remove the buffers and estimate again
# An empty list would make remove_buffers strip every buffer, the clock tree too.
set cells [lmap inst $buffers {sta::find_instance [sta_name [$inst getName]]}]
if {[llength $cells] == 0 || "NULL" in $cells} {
  error "hold_buffers: the hold buffers are not all known to the timer"
}
set before [llength [$block getInsts]]
remove_buffers {*}$cells
set left 0
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst]} {
    incr left
  }
}
set removed [expr {$before - [llength [$block getInsts]]}]
if {$left > 0 || $removed != [llength $buffers]} {
  error "hold_buffers: remove_buffers took $removed cells and left $left of [llength $buffers] hold buffers"
}
estimate_parasitics -placement
puts "hold_buffers: removed [llength $buffers] buffers"
puts [format "hold_buffers: worst hold slack %.2f ps without them" [worst_slack -min]]

# Trace a clock pin up the tree to its leaf net and its nearest clock gate
# A branch without a gate is named by its port and the cell under the port, which keeps the
# ungated register tree apart from clock pins hung on the gates' own tree (the macros).
set gate_of_net {}
proc clock_position {term} {
  global gate_of_net
  set leaf [$term getNet]
  if {$leaf eq "NULL"} {
    return [list - -]
  }
  set key [$leaf getName]
  if {![dict exists $gate_of_net $key]} {
    set net $leaf
    set top ""
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || $driver eq ""} {
        set ports [lmap bterm [$net getBTerms] {$bterm getName}]
        set gate [expr {[llength $ports] == 0 ? "undriven" : "ungated [lindex $ports 0] below $top"}]
        break
      }
      set inst [$driver getInst]
      set top [sta_name [$inst getName]]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set gate [sta_name [$inst getName]]
        break
      }
      set input ""
      foreach input_term [$inst getITerms] {
        if {[$input_term isInputSignal] && [$input_term getNet] ne "NULL"} {
          set input [$input_term getNet]
        }
      }
      if {![regexp {^(BUF|HB|INV)} $master] || $input eq ""} {
        set gate "through [sta_name [$inst getName]]"
        break
      }
      set net $input
    }
    dict set gate_of_net $key $gate
  }
  return [list [sta_name $key] [dict get $gate_of_net $key]]
}

# Find the clock pin of a register, the input on a clock net
proc clock_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      return $term
    }
  }
  return ""
}

# Time every endpoint without the buffers
set pins {}
set unknown {}
foreach name [dict keys $endpoints] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend unknown $name
  } else {
    lappend pins $pin
  }
}
if {[llength $unknown] > 0} {
  error "hold_buffers: [llength $unknown] endpoints unknown to the timer, first [lindex $unknown 0]"
}
puts "hold_buffers: timing [llength $pins] endpoints"
set timed {}
foreach path [find_timing_paths -to $pins -path_delay min -group_path_count [llength $pins] -endpoint_path_count 1] {
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $timed $end] || $slack < [lindex [dict get $timed $end] 0]} {
    dict set timed $end [list $slack [get_property $path startpoint]]
  }
}

set native_table $output/native_${stem}_${mode}_$corner.tsv
set channel [open $native_table w]
puts $channel [join {endpoint class slack launch launch_leaf launch_gate capture_leaf capture_gate} \t]
set untimed 0
foreach pin $pins {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    set class "output port"
    lassign {- -} capture_leaf capture_gate
  } else {
    set term [sta::sta_to_db_pin $pin]
    set class [pin_class $term]
    set clock [clock_term [$term getInst]]
    lassign [expr {$clock eq "" ? {- -} : [clock_position $clock]}] capture_leaf capture_gate
  }
  if {![dict exists $timed $name]} {
    incr untimed
    puts $channel [join [list $name $class - - - - $capture_leaf $capture_gate] \t]
    continue
  }
  lassign [dict get $timed $name] slack start
  set launch [get_full_name $start]
  lassign {- -} launch_leaf launch_gate
  if {[$start is_top_level_port]} {
    set launch "port $launch"
  } else {
    set start_inst [[sta::sta_to_db_pin $start] getInst]
    set launch [sta_name [$start_inst getName]]
    set clock [clock_term $start_inst]
    if {$clock ne ""} {
      lassign [clock_position $clock] launch_leaf launch_gate
    }
  }
  puts $channel [join [list $name $class [format %.2f $slack] $launch $launch_leaf $launch_gate \
    $capture_leaf $capture_gate] \t]
}
close $channel
puts "hold_buffers: wrote $native_table, [llength $pins] endpoints, $untimed without a hold check,\
  [expr {[clock seconds] - $started}] s"
exit 0
