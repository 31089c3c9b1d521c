# Scan chain stitching

set flow_dir [file dirname [file normalize [info script]]]

# Load the placed design, unless a placement hook has sourced this script
set db [ord::get_db]
set standalone [expr {[$db getChip] eq "NULL"}]
if {$standalone} {
  read_db $::env(RESULTS_DIR)/3_place.odb
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join $flow_dir scan_procs.tcl]

# Count the chains from the scan ports
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0 || [$block findBTerm "scan_out\[[expr {$chains - 1}]\]"] eq "NULL"
    || [$block findBTerm "scan_out\[$chains\]"] ne "NULL"} {
  utl::error FLW 914 "The design has $chains scan inputs and a different number of scan outputs."
}

# Collect the scan flip-flops and their clocks
# Every scan input must still be tied low, as the swap left it, so a stitched database is refused.
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[tie_driver [[$inst findITerm SI] getNet]] eq ""} {
    utl::error FLW 915 "[$inst getName] has its scan input on a net other than a tie; the database is already stitched."
  }
  lappend flops $inst
  dict set domain [$inst getName] [clock_port [$inst findITerm CLK]]
}

# Write the flip-flops and scan inputs for the ordering
set table [file join $::env(OBJECTS_DIR) scan_flops.tsv]
set stream [open $table w]
puts $stream "chains\t$chains"
for {set chain 0} {$chain < $chains} {incr chain} {
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  puts $stream "port\t$chain\t[expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]"
}
set first_stages {}
foreach inst $flops {
  set box [$inst getBBox]
  set successor -
  if {[string match *stage1_q* [$inst getName]]} {
    set successor [[next_stage $inst] getName]
    lappend first_stages [$inst getName]
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set gate [clock_gate [$inst findITerm CLK]]
  puts $stream [join [list flop [$inst getName] $x $y [dict get $domain [$inst getName]] $gate $successor] \t]
}
close $stream

# Order the chains by location
set order_file [file join $::env(OBJECTS_DIR) scan_order.tsv]
puts [exec python3 [file join $flow_dir scan_chains.py] $table $order_file]
set order [dict create]
set stream [open $order_file]
foreach line [split [string trim [read $stream]] \n] {
  lassign [split $line \t] chain name
  dict lappend order $chain $name
}
close $stream

# Stitch each chain from its scan input to its scan output
# SDFH has only QN, so every link inverts. Where the clock changes, a latch that is open while the
# launching clock is low passes each bit half a cycle late, so that a capturing clock that arrives
# late still takes the previous bit and both clocks can shift together.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_L]
set old_nets {}
set latches 0
set core [$block getCoreArea]
for {set chain 0} {$chain < $chains} {incr chain} {
  # Buffer the scan input at its port
  # The port drives one buffer inside the core edge beside it, as the specification's port rule
  # asks of every input, and the buffer drives the chain's first link.
  set port [$block findBTerm "scan_in\[$chain\]"]
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  set input_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$input_buffer findITerm A] connect [$port getNet]
  set link [odb::dbNet_create $block scan_in_buffer_${chain}_y]
  [$input_buffer findITerm Y] connect $link
  $input_buffer setLocation $x $y
  $input_buffer setPlacementStatus PLACED
  set previous ""
  foreach name [dict get $order $chain] {
    set inst [$block findInst $name]

    # Insert a lock-up latch at a change of clock
    if {$previous ne "" && [dict get $domain $name] ne [dict get $domain [$previous getName]]} {
      set latch_name scan_lockup_${chain}_$latches
      set latch [odb::dbInst_create $block $lockup_master $latch_name]
      [$latch findITerm D] connect $link
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set link [odb::dbNet_create $block ${latch_name}_q]
      [$latch findITerm Q] connect $link
      place_beside $latch $previous
      incr latches
    }

    # Hook the scan input to the previous link
    set scan_input [$inst findITerm SI]
    lappend old_nets [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $link
    set link [[$inst findITerm QN] getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block scan_link_$name]
      [$inst findITerm QN] connect $link
    }
    set previous $inst
  }

  # Drive the scan output from the last flip-flop through a buffer beside it
  set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tie [tie_driver $output_net]
  if {$tie eq ""} {
    utl::error FLW 916 "scan_out\[$chain\] is not tied low; the database is already stitched."
  }
  odb::dbInst_destroy $tie
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $link
  [$buffer findITerm Y] connect $output_net
  place_beside $buffer $previous
}

# Remove the tie cells that held the scan inputs
set ties 0
foreach net [lsort -unique $old_nets] {
  set tie [tie_driver $net]
  if {$tie ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr ties
  }
}

# Legalize the new cells and connect their supplies
set padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -global -left $padding -right $padding
detailed_placement -incremental
check_placement -verbose
global_connect

# Walk each chain from its scan input and report it
set report_file [file join $::env(REPORTS_DIR) 3_scan_chains.rpt]
lassign [scan_report $block $chains $domain $first_stages [llength $flops] $report_file] stitched shortest longest crossings
utl::info FLW 922 "Stitched $stitched scan flip-flops into $chains chains of $shortest to $longest, with $crossings clock domain crossings, $latches lock-up latches and $ties tie cells removed (report [file tail $report_file])."

if {$standalone} {
  write_db $::env(RESULTS_DIR)/3_place.odb
}
