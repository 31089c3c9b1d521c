# Clock tree hook

# Hang each macro beside the nearest clock gate
# The write-data and read registers of a macro sit behind the clock gates of its channel, which the
# tree clocks about one gated subtree ahead of the registers. The macro joins the net that clocks
# the nearest gate, so it is clocked ahead of its write-data registers (more hold at its inputs, whose
# Liberty view asks for 50 ps) and ahead of its read registers (more setup on the read path).
# A buffer of its own beside each macro drives the macro's clock pin, which has 25 fF. The hook
# edits the database alone, since a timing query or insert_buffer here stops on an inconsistent
# parasitics estimate (EST-0104).
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set gate_pins {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_pins [$inst findITerm CLK]
  }
}
set index 0
foreach macro $macros {
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach gate_pin $gate_pins {
    lassign [$gate_pin getAvgXY] found gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$distance < $best_distance} {
      set best [$gate_pin getNet]
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "bru: [$macro getName]/clk on [$best getName], [ord::dbu_to_microns $best_distance] um from its gate"
  incr index
}
global_connect

# Time with the built tree
# SDC_FILE is unset at this stage, so the constraints come by a name of the flow's own.
set ::clock_tree_built 1
source $::env(BRU_SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_wns
report_tns

# Repair setup and hold on the tree, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
