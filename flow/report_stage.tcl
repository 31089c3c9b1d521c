# Stage timing, clocks and cells, one mode and the corners named in CORNERS

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(BRU_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(BRU_FLOW)/constraints/bru_$::env(BRU_MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the extracted parasitics, or estimate them from the placement
set spef $::env(RESULTS_DIR)/$::env(BRU_STAGE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Report the totals
puts "bru: $::env(BRU_STAGE) $::env(BRU_MODE) $::env(CORNERS)"
report_tns
report_wns
report_worst_slack -max
report_tns -min
report_worst_slack -min

# Report the tree
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency

# Report the stages, the worst paths and the cells
source $::env(BRU_FLOW)/stage_reports.tcl
bru_report_stages
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout}
bru_report_cells
report_check_types -max_slew -max_capacitance -max_fanout -violators
