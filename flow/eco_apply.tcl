# ECO on the routed database

# Read the route stage's database
# It is never extracted in this session, so that the router's patches stay.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Swap each master, refusing any swap that would change a cell's outline
set applied 0
proc bru_apply_swap {name old new} {
  global block db applied
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 941 "ECO swap: no instance $name."
  }
  if {[[$inst getMaster] getName] ne $old} {
    utl::error FLW 942 "ECO swap: $name is [[$inst getMaster] getName], not $old."
  }
  set master [$db findMaster $new]
  set was [$inst getMaster]
  if {$master eq "NULL" || [$master getWidth] != [$was getWidth] || [$master getHeight] != [$was getHeight]} {
    utl::error FLW 943 "ECO swap: $new does not fit the outline of $old."
  }
  # A clock tree's cell may be dont_touch, which the swap of a leaf buffer clears
  $inst setDoNotTouch 0
  $inst swapMaster $master
  incr applied
}
source $::env(OBJECTS_DIR)/5_4_eco_swaps.tcl
puts "bru: $applied threshold swaps applied"

# Place and route the ECO's buffers
# The round follows the routed database's own state: fillers out, the global router started from
# the stored guides, the buffers inserted, only the new cells legalized (every other cell locked),
# the wires of each net that gained or lost a pin destroyed, and those nets routed again.
set buffers_file $::env(OBJECTS_DIR)/5_4_eco_buffers.tcl
set commands {}
set stream [open $buffers_file]
foreach line [split [read $stream] \n] {
  if {[string match insert_buffer* $line] || [string match bru_move_pins* $line]} {
    lappend commands $line
  }
}
close $stream
if {[llength $commands] > 0} {
  source $::env(BRU_FLOW)/pre_global_route.tcl
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
    }
  }
  global_route -start_incremental
  set touched {}
  foreach command $commands {
    # A clock pin moved to another net of the tree (flow/eco.tcl, branches of their own): both nets
    # are routed again
    if {[lindex $command 0] eq "bru_move_pins"} {
      lassign $command - names net_name
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        utl::error FLW 951 "ECO: no net $net_name to move pins to."
      }
      foreach name $names {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
          utl::error FLW 952 "ECO: no single pin $name to move to $net_name."
        }
        set iterm [sta::sta_to_db_pin $pin]
        lappend touched [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
      }
      lappend touched $net
      continue
    }
    set arguments [lrange $command 1 end]
    # Each load is looked up alone: get_pins on a list of several escaped names finds none (STA-0363)
    set pins {}
    foreach name [dict get $arguments -load_pins] {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        utl::error FLW 950 "ECO: no single pin $name for [dict get $arguments -buffer_name]."
      }
      lappend pins $pin
    }
    foreach pin $pins {
      lappend touched [sta::sta_to_db_net [get_nets -of_objects $pin]]
    }
    set buffer [sta::sta_to_db_inst [insert_buffer {*}[dict replace $arguments -load_pins $pins]]]
    lappend touched [[$buffer findITerm Y] getNet]
  }
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  set padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set_placement_padding -global -left $padding -right $padding
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  # Nets whose pins lost their access points in an earlier attempt of this stage (flow/eco_retry.sh)
  set reroute_file $::env(OBJECTS_DIR)/5_5_eco_reroute.txt
  if {[file exists $reroute_file]} {
    set stream [open $reroute_file]
    set pin_names [split [string trim [read $stream]] \n]
    close $stream
    foreach pin_name $pin_names {
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$slash < 0 || $inst eq "NULL"} {
        utl::error FLW 948 "ECO: no instance for the pin $pin_name of $reroute_file."
      }
      set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 949 "ECO: the pin $pin_name of $reroute_file has no net."
      }
      lappend touched [$iterm getNet]
    }
    puts "bru: [llength $pin_names] pins without access in an earlier attempt, their nets routed again"
  }
  set touched [lsort -unique $touched]
  foreach net $touched {
    if {$net eq "NULL"} {
      utl::error FLW 944 "ECO: a buffer's net is missing after the buffers went in."
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "bru: [llength [lsearch -all -index 0 $commands insert_buffer]] buffers placed, [llength $touched] nets to route"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -or_seed $::env(OR_SEED) \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

# Check the power grid's via stacks
# flow/pdn.tcl holds the M5 to M8 stacks to seven rows of cuts, which keeps every M6 pad of the
# grid under M6.W.2's 640 nm. A wider stack or pad here means the grid script changed.
foreach via [$block getVias] {
  if {[$via hasParams] && [[[$via getViaParams] getBottomLayer] getName] in {M5 M6 M7}
      && [[$via getViaParams] getNumCutRows] > 7} {
    utl::error FLW 945 "Grid via [$via getName] has [[$via getViaParams] getNumCutRows] rows of cuts."
  }
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [$box getDY] > 640} {
        utl::error FLW 946 "M6 shape of $net_name at ([$box xMin], [$box yMin]) is [$box getDY] nm tall across the layer."
      }
    }
  }
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
