# Clock tree hook

# Hang each macro on the clock of its write-data gate
# The write-data and read registers of a macro sit behind the clock gates of its channel, which the
# tree clocks about one gated subtree ahead of the registers. The macro joins the net that clocks the
# gate of the registers that drive its data inputs, so it is clocked ahead of them (more hold at its
# inputs, whose Liberty view asks for 50 ps) and ahead of its read registers (more setup on the read
# path). On run full-6 the macros joined the nearest gate's clock instead, which for five of the eight
# was another unit's gate behind another balancing delay, and 726 hold buffers sat at one macro's
# inputs. A buffer of its own beside each macro drives the macro's clock pin, which has 25 fF. The
# hook edits the database alone, since a timing query or insert_buffer here stops on an inconsistent
# parasitics estimate (EST-0104).
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# Find the flip-flop that drives a net through buffers and inverters
proc driving_flop {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set index 0
foreach macro $macros {
  set gates [dict create]
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set flop [driving_flop [$iterm getNet]]
    if {$flop eq ""} {
      continue
    }
    set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
    while {$driver ne "NULL" && ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver ne "NULL"} {
      dict incr gates [[$driver getInst] getName]
    }
  }
  if {[dict size $gates] == 0} {
    utl::error FLW 944 "No clock gate clocks the registers that drive [$macro getName]."
  }
  set gate_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $gates] 0]
  set gate_clock [[[$block findInst $gate_name] findITerm CLK] getNet]
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] found x y
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $gate_clock
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "bru: [$macro getName]/clk on [$gate_clock getName], the clock of $gate_name ([dict get $gates $gate_name] data inputs)"
  incr index
}
global_connect

# Stitch the scan chains again along the built tree
# Placement stitched the chains by place and clock gate. Neighbours there often hang on different
# leaves of the tree, whose skew and derated unshared branches then cost hold buffers on the short
# output-to-scan-input links. The chains are ordered again along the tree, ahead of the repair.
source $::env(BRU_FLOW)/scan_restitch.tcl

# Time with the built tree
# SDC_FILE is unset at this stage, so the constraints come by a name of the flow's own.
set ::clock_tree_built 1
source $::env(BRU_SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_wns
report_tns
source $::env(BRU_FLOW)/leaf_sizing.tcl
report_clock_skew
report_wns
report_tns

# Repair setup on the tree, then hold with the kit's delay cells, then legalize
# The platform bars every xp cell, the HB delay cells among them. They are freed for the hold repair
# alone, which then takes HB4xp67 (34 ps at FF for 0.10 um2, against 13 ps for 0.073 um2 of BUFx2):
# on full-6's placement, 2,635 cells in place of 5,048 BUFx2. Setup and slew repairs keep them barred,
# since a placement repair that could use them made HB cells fanout buffers (run full-4, 390 ps slew).
repair_timing_helper -setup
set delay_cells [get_lib_cells {*/HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
