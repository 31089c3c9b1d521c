# Resize hook

# Keep the repair off the platform's excluded cells
# ORFS applies DONT_USE_CELLS only after this hook, and a repair here without it chose HB1xp67 and
# HB3xp67 delay cells as fanout buffers (run full-4: 390 ps of slew on the update write-back).
set_dont_use $::env(DONT_USE_CELLS)

# Bound the fanout of the repair's buffer trees
# On run full-2 the worst setup path (update write-back) left the select register of a macro pair
# through a BUFx6f and a BUFx12f that drove 41 word-select loads across the pair, with every cell on
# it already SLVT. A bound of 20 loads a buffer makes the repair build those trees a level deeper
# with shorter leaf nets. It is a bound of the flow's own; the constraints signed off are unchanged.
set_max_fanout 20 [current_design]

# Buffer the scan enable
# Case analysis holds scan_en at 0 in function, and the repair leaves a constant net alone, so the
# port would drive every scan flip-flop directly. The case analysis is lifted while it is repaired.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]
