# Liberty timing model of the routed block, for the corner in CORNERS
# Each corner is written in a session of its own: with several corners loaded, a fast view would get
# the slow corner's clock-to-output and hide hold misses at the top.
#
# The top gives the block its own drivers and loads, so the model's arcs leave them to it:
# - write_timing_model counts a port's driving cell into every arc from it, so the constraints'
#   set_driving_cell commands are recorded here and not set.
# - The model's setup and hold arcs are scalars, without a slew axis. Each data input is therefore
#   timed from the transition that its driving cell gives into the model's pin capacitance as a lumped
#   load, which is the transition that the top gives the pin when it drives it with that cell
#   (flow/timing_model.py slews). The clock inputs are timed from an ideal edge: the top's clock
#   driver into the lumped pin capacitance already delays the clock by more than the same driver on
#   the routed port net does, and a transition on top of that would count it twice.
# - write_timing_model places the session's arrival at an output, which holds the constraints'
#   external load, at the table index of the pin's own capacitance, and the top adds its load again
#   through the index. Each clock-to-output table is moved so that at the index of the pin and the
#   external load it gives the session's latest arrival without derates (flow/timing_model.py
#   calibrate), and keeps the slope that write_timing_model gives it.
# runs/model_timing.rst records the measurements behind each of these.

source $::env(SCRIPTS_DIR)/util.tcl

# Name the typical corner's libraries
# The flow itself runs at the slow and fast corners only, so the typical list is made here.
set model_corner $::env(CORNERS)
if {$model_corner eq "typ"} {
  set ::env(TYP_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
}
set liberty_files $::env([string toupper $model_corner]_LIB_FILES)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Constraints: the functional mode's, with each set_driving_cell recorded instead of set
set ::bru_driving_cells {}
rename set_driving_cell bru_set_driving_cell
proc set_driving_cell {args} {
  lappend ::bru_driving_cells $args
}
set ::clock_tree_built 1
read_sdc $::env(BRU_FLOW)/constraints/bru_func.sdc
rename set_driving_cell {}
rename bru_set_driving_cell set_driving_cell

# The data inputs' drivers, by port
set model_clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend model_clock_ports [get_full_name $source]
  }
}
set work $::env(OBJECTS_DIR)/timing_model_$model_corner
file mkdir $work
set drivers [open $work/drivers.txt w]
set driven 0
foreach command $::bru_driving_cells {
  if {[llength $command] != 5 || [lindex $command 0] ne "-lib_cell" || [lindex $command 2] ne "-pin"} {
    error "set_driving_cell $command: expected -lib_cell CELL -pin PIN PORTS"
  }
  foreach port [lindex $command 4] {
    set name [get_full_name $port]
    if {$name ni $model_clock_ports} {
      puts $drivers "$name [lindex $command 1] [lindex $command 3]"
      incr driven
    }
  }
}
close $drivers
if {$driven == 0} {
  error "bru_func.sdc sets no driving cell on a data input"
}

# Input transitions
# A first model gives the pin capacitances, into which the driving cells' transitions are looked up.
write_timing_model -library_name $::env(DESIGN_NAME)_$model_corner -cell_name $::env(DESIGN_NAME) $work/pins.lib
exec python3 $::env(BRU_FLOW)/timing_model.py slews --model $work/pins.lib --drivers $work/drivers.txt \
  --out $work/input_transitions.tcl {*}$liberty_files >@ stdout 2>@ stderr
source $work/input_transitions.tcl

# Write the model
write_timing_model -library_name $::env(DESIGN_NAME)_$model_corner -cell_name $::env(DESIGN_NAME) $work/tables.lib

# Latest arrival at each output, without derates as the model is written, and the total capacitance of
# its net, which is the model pin's capacitance and the constraints' external load
unset_timing_derate
sta::worst_slack_cmd max
set arrivals [open $work/arrivals.txt w]
foreach port [all_outputs] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall] || abs($rise) > 1e20 || abs($fall) > 1e20} {
    continue
  }
  sta::redirect_string_begin
  report_net -digits 4 $name
  set report [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)} $report -> load]} {
    error "no total capacitance in the report of net $name"
  }
  puts $arrivals [format "%s %.4f %.4f %s" $name $rise $fall $load]
}
close $arrivals

set lib $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$model_corner.lib
exec python3 $::env(BRU_FLOW)/timing_model.py calibrate --model $work/tables.lib --arrivals $work/arrivals.txt \
  --out $lib >@ stdout 2>@ stderr
puts "bru: timing model $lib"
