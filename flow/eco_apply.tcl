# Apply the ECO to the routed database
# Reads the route stage's database without extracting it, so that the router's patches stay, swaps
# the masters that flow/eco.tcl chose, narrows the power grid's via stacks between M5 and M8, and
# writes 5_route.odb for the finish stage.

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
  $inst swapMaster $master
  incr applied
}
source $::env(OBJECTS_DIR)/5_4_eco_swaps.tcl
puts "bru: $applied threshold swaps applied"

# Narrow the power grid's via stacks from M5 to M8
# pdngen stacks V5, V6 and V7 over the whole 1.6 um width of each M8 strap, 20 and 21 cuts high,
# with an M6 pad of the same height between, and M7 enclosing V7 by nothing across the strap: the
# deck's M6.W.2 (M6 at most 640 nm wide across its direction) and V7.M7.EN.1 (V7 enclosed by M7 on
# two opposite sides) failed on full-2's GDS. Seven rows of cuts with M7 enclosing V7 by 11 nm, and
# M6 pads cut to the same 522 nm, keep every pad under 640 nm and still join each M5 strap to each
# M8 strap that it crosses. Metal is only taken away from the supply nets.
set narrowed {}
foreach via [$block getVias] {
  if {![$via hasParams]} {
    continue
  }
  set params [$via getViaParams]
  set bottom [[$params getBottomLayer] getName]
  if {$bottom ni {M5 M6 M7} || [$params getNumCutRows] <= 7} {
    continue
  }
  $params setNumCutRows 7
  if {$bottom eq "M7"} {
    $params setYBottomEnclosure 11
  }
  $via setViaParams $params
  lappend narrowed [$via getName]
}
puts "bru: power grid vias narrowed to 7 rows: $narrowed"
set half 261
set pads 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set tall {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [$box getDY] > 640} {
        lappend tall $box
      }
    }
    foreach box $tall {
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      set x1 [$box xMin]
      set x2 [$box xMax]
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $x1 [expr {$middle - $half}] $x2 [expr {$middle + $half}] $shape
      incr pads
    }
  }
}
puts "bru: $pads M6 pads of the grid cut to [expr {2 * $half}] nm"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
