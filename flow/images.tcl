# Placement and congestion pictures
# make images runs this under a virtual display (Debian package xvfb).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl

# Route globally for the congestion map
# The clock nets are left out, since their trees are not built at placement.
global_route -skip_large_fanout_nets 400 -allow_congestion

# Frame the die
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Save the placement
save_image -area $area -width 1200 $::env(REPORTS_DIR)/3_place_cells.png

# Save the congestion
# The map counts the layers that the macros and the notch obstruct as full.
gui::set_heatmap Routing rebuild
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -width 1200 $::env(REPORTS_DIR)/3_place_congestion.png
exit
