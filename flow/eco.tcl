# Timing ECO on the routed database
# Reads the routed and filled database of the route stage, times it with parasitics extracted from
# its wires at each corner, repairs the setup and hold misses that remain, legalizes the changed
# cells, and reroutes only the nets whose pins were added, removed, resized or moved. The result is
# written as 5_route.odb, which the finish stage reads; the route stage's own copy stays in
# 5_3_fillcell.odb, so that the ECO always starts from it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(BRU_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Time with extracted parasitics
# The extraction is written out and read again for each corner, since in a session with two
# corners extract_parasitics alone left the slow corner's nets without wire load (setup met
# everywhere, hold 40 ps short), against the final report's SPEF.
define_process_corner -ext_model_index 0 X
proc bru_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/5_4_eco.spef
  write_spef $spef
  foreach scene [get_scenes] {
    read_spef -corner $scene $spef
  }
  puts "bru: extracted timing"
  report_wns
  report_tns
  report_worst_slack -min
  foreach scene [get_scenes] {
    report_checks -scenes $scene -path_delay max -group_path_count 1 -format end
    report_checks -scenes $scene -path_delay min -group_path_count 1 -format end
  }
}
bru_extract

# Record each net's pins and their places
proc bru_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}
set before [bru_net_pins $block]

# Repair
# Fill cells come out first, so that new and resized cells find room; setup goes first, then hold.
remove_fillers
source $::env(BRU_FLOW)/pre_global_route.tcl
global_route -start_incremental
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin 2 -verbose
detailed_placement
check_placement -verbose

# Take the wires off every net whose pins changed
set after [bru_net_pins $block]
set changed 0
dict for {name items} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $items} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "bru: $changed nets rerouted after the repair"
# The global router of this session counts the routed wires against its capacity and reports
# congestion that the detailed router, which sees the real tracks, resolves.
global_route -end_incremental -allow_congestion

# Route the changed nets, fill and connect the supplies
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Time the result
bru_extract
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
