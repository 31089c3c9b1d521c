# Final report hook

# Read the extracted parasitics for each corner
# The stock report reads the SPEF once, which leaves the fast corner's hold a few ps off sign-off's.
foreach scene [get_scenes] {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

# Report the extracted timing at each corner
source $::env(BRU_FLOW)/stage_reports.tcl
report_tns
report_wns
report_tns -min
report_worst_slack -min
foreach scene [get_scenes] {
  puts "bru: corner $scene"
  report_checks -scenes $scene -path_delay max -group_path_count 1 -format end
  report_checks -scenes $scene -path_delay min -group_path_count 1 -format end
}
report_clock_skew -setup
report_clock_skew -hold
bru_report_stages
bru_report_cells
