# Scan flip-flop swap

# Load the floorplan without constraints
# Each flop is rebuilt under its own name. Constraints loaded alongside would keep pointing at the
# deleted pins, so the step runs on its own and the next stage reads the SDC by name again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/2_1_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]

# Tie the scan inputs low until the chains are stitched
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_port
set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_tie_low]
set scan_low [odb::dbNet_create $block scan_tie_low]
[$tie findITerm $tie_port] connect $scan_low

# Replace each flop by the scan flop of the same drive and Vt
# odb cannot swap masters whose pins differ, so each flop is rebuilt under its own name.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQ(N?)x(\d)_(ASAP7_75t_\w+)$} $name -> inverted drive suffix]} {
    continue
  }
  if {$inverted ne "N"} {
    utl::error FLW 901 "[$inst getName] is $name, which has no scan twin; keep DFFHQx4 in DONT_USE_CELLS"
  }
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  set old_name [$inst getName]
  set scan [odb::dbInst_create $block $scan_master ${old_name}_scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    [$inst findITerm $pin] disconnect
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $scan_low
  odb::dbInst_destroy $inst
  $scan rename $old_name
  incr swapped
}

# Refuse any other flop, which would leave a register off the chains
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL|DFFL)} $name]} {
    utl::error FLW 902 "[$inst getName] is $name, which the scan swap does not handle"
  }
}

# Give each scan input a tie of its own, as the flow does for the netlist's constants
set tie_library [get_name [get_property [lindex [get_lib_cell $tie_cell] 0] library]]
repair_tie_fanout $tie_library/$tie_cell/$tie_port
utl::info FLW 903 "Swapped $swapped flip-flops for scan flip-flops."

write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
