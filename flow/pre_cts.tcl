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
