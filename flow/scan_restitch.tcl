# Scan chains in clock tree order

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir scan_procs.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# List the clock drivers from the port down to a clock pin
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 940 "[[$iterm getInst] getName] has a clock net without a driver."
    }
    set inst [$driver getInst]
    set path [linsert $path 0 [$inst getName]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  return $path
}

# Count the chains and find the stitch that placement made
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
    dict set domain [$inst getName] [clock_port [$inst findITerm CLK]]
  }
}
set latch_names [lsort [lmap inst [$block getInsts] {
  expr {[string match scan_lockup_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
set latches [lmap name $latch_names {$block findInst $name}]

# Write the flip-flops with their clock paths for the ordering
set table [file join $::env(OBJECTS_DIR) scan_tree_flops.tsv]
set stream [open $table w]
puts $stream "chains\t$chains"
set die [$block getDieArea]
puts $stream [join [list die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \t]
for {set chain 0} {$chain < $chains} {incr chain} {
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  puts $stream [join [list port $chain [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \t]
}
set first_stages {}
foreach inst $flops {
  set successor -
  if {[string match *stage1_q* [$inst getName]]} {
    set successor [[next_stage $inst] getName]
    lappend first_stages [$inst getName]
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set path [join [clock_path [$inst findITerm CLK]] /]
  puts $stream [join [list flop [$inst getName] $x $y [dict get $domain [$inst getName]] $path $successor] \t]
}
close $stream

# Order the chains along the tree
set order_file [file join $::env(OBJECTS_DIR) scan_tree_order.tsv]
puts [exec python3 [file join $flow_dir scan_tree_order.py] $table $order_file]
set order [dict create]
set stream [open $order_file]
foreach line [split [string trim [read $stream]] \n] {
  lassign [split $line \t] chain name
  dict lappend order $chain $name
}
close $stream

# Take every scan input and lock-up latch off its link
set old_nets {}
foreach inst $flops {
  set scan_input [$inst findITerm SI]
  lappend old_nets [$scan_input getNet]
  $scan_input disconnect
}
foreach latch $latches {
  foreach pin {D CLK} {
    lappend old_nets [[$latch findITerm $pin] getNet]
    [$latch findITerm $pin] disconnect
  }
}

# Stitch each chain again from its scan input buffer to its scan output buffer
# The lock-up latch of a change of clock is reused from the placement's stitch.
set spare_latches $latches
for {set chain 0} {$chain < $chains} {incr chain} {
  set link [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
  set previous ""
  foreach name [dict get $order $chain] {
    set inst [$block findInst $name]
    if {$previous ne "" && [dict get $domain $name] ne [dict get $domain [$previous getName]]} {
      set spare_latches [lassign $spare_latches latch]
      if {$latch eq ""} {
        utl::error FLW 941 "Chain $chain changes clock at $name, and no lock-up latch is left."
      }
      [$latch findITerm D] connect $link
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set link [[$latch findITerm Q] getNet]
      place_beside $latch $previous
    }
    [$inst findITerm SI] connect $link
    set link [[$inst findITerm QN] getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block scan_link_$name]
      [$inst findITerm QN] connect $link
    }
    set previous $inst
  }
  set output_buffer [$block findInst scan_out_buffer_$chain]
  set output_input [$output_buffer findITerm A]
  lappend old_nets [$output_input getNet]
  $output_input disconnect
  $output_input connect $link
  place_beside $output_buffer $previous
}
if {[llength $spare_latches] > 0} {
  utl::error FLW 942 "[llength $spare_latches] lock-up latches are left over."
}

# Remove what only the old links used
# A buffer that the placement's repair put on a link and that now drives nothing goes, and so does a
# flip-flop output net that only a link used.
set removed_buffers 0
set removed_nets 0
set pending [lsort -unique $old_nets]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]
      && ![string match scan_* [[$driver getInst] getName]]} {
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    lappend pending $input_net
    incr removed_buffers
  } elseif {$driver ne "NULL" && [string match scan_link_* [$net getName]]} {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
global_connect

# Walk each chain from its scan input and report it
set report_file [file join $::env(REPORTS_DIR) 4_scan_chains.rpt]
lassign [scan_report $block $chains $domain $first_stages [llength $flops] $report_file] stitched shortest longest crossings
utl::info FLW 943 "Stitched $stitched scan flip-flops again along the clock tree into $chains chains of $shortest to $longest, with $crossings clock domain crossings; removed $removed_buffers link buffers and $removed_nets link nets (report [file tail $report_file])."
