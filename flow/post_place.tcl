# Placement hook

# Keep the repair off the platform's excluded cells
# ORFS applies DONT_USE_CELLS only after this hook, and a repair here without it chose HB1xp67 and
# HB3xp67 delay cells as fanout buffers (run full-4: 390 ps of slew on the update write-back).
set_dont_use $::env(DONT_USE_CELLS)

# Stitch the scan chains by location
# The chains go in before the repair below, so that it sees the scan loads.
source $::env(BRU_FLOW)/scan_stitch.tcl

# Read the constraints again
# The bound on the lock-up latch's crossing names the latch, which exists only from here on.
read_sdc $::env(BRU_FLOW)/constraints/bru_func.sdc

# Repair setup again on the legal placement
# The first pass leaves paths there that a few more sizing changes fix. The changed cells are
# legalized again.
estimate_parasitics -placement
repair_timing -setup -verbose
detailed_placement
estimate_parasitics -placement
report_wns
report_tns

# Connect the supplies of the buffers that placement added
global_connect
