# Clock tree hook

# Estimate clock wires on M5
# The platform estimates clock wires at 51 ohm/um, while M5, which carries the trunks, has 19.
set_wire_rc -clock -layer M5

# Take the macro clock pins off the tree
# The tree builder would put the eight macros on the tree of the clock gates and balance them as
# registers. The hook after the tree hangs them on it. The pins are found in the database alone,
# since a timing query here leaves the parasitics estimate inconsistent (EST-0104) after the tree.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    puts "bru: [$inst getName]/clk off the tree"
  }
}

# Give each clock gate a stronger, faster cell
# The RTL instantiates ICGx1 in RVT, the weakest gate of the kit. On run full-2 its branches were
# the tree's latest (read registers at 466 ps against a mean of 388 at SS) and seven leaf nets of the
# gated update and read clocks reached 122 ps of slew at TT on 40 clock pins (limit 60). The gate is
# swapped for ICGx4 in LVT, the Vt of the tree's buffers and flops, before the tree is built, so that
# the builder sizes and balances the gated branches with the real drive. The function is the same
# cell's; the tree stage legalizes the larger outline.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "bru: $swapped clock gates swapped to ICGx4_ASAP7_75t_L"
