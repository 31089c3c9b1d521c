# Placed timing, one mode and the corners named in CORNERS

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(BRU_FLOW)/constraints/bru_$::env(BRU_MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report the totals and the worst paths
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format summary
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
