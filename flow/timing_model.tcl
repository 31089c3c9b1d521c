# Liberty timing model of the routed block, for the corner in CORNERS
# Each corner is written in a session of its own: with several corners loaded, a fast view would get
# the slow corner's clock-to-output and hide hold misses at the top.

source $::env(SCRIPTS_DIR)/util.tcl

# Name the typical corner's libraries
# The flow itself runs at the slow and fast corners only, so the typical list is made here.
if {$::env(CORNERS) eq "typ"} {
  set ::env(TYP_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Constraints: the functional mode's, without the ports' driving cells
# write_timing_model counts a port's driving cell into every arc from it, and the top gives the block
# its own drivers, so the model is written from a copy of the SDC with those lines commented out.
set sdc_in [open $::env(BRU_FLOW)/constraints/bru_func.sdc]
set lines [split [read $sdc_in] \n]
close $sdc_in
set model_sdc $::env(OBJECTS_DIR)/bru_model_$::env(CORNERS).sdc
set sdc_out [open $model_sdc w]
set dropped 0
foreach line $lines {
  if {[string match set_driving_cell* [string trim $line]]} {
    puts $sdc_out "# model: $line"
    incr dropped
  } else {
    puts $sdc_out $line
  }
}
close $sdc_out
if {$dropped == 0} {
  error "no set_driving_cell line found in bru_func.sdc"
}
set ::clock_tree_built 1
read_sdc $model_sdc

# Write the model
set lib $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).lib
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNERS) -cell_name $::env(DESIGN_NAME) $lib
puts "bru: timing model $lib from $model_sdc"
