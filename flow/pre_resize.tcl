# Resize hook

# Buffer the scan enable
# Case analysis holds scan_en at 0 in function, and the repair leaves a constant net alone, so the
# port would drive every scan flip-flop directly. The case analysis is lifted while it is repaired.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]
