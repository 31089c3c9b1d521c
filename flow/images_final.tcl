# Pictures of the routed block

# Read the final database
# make final_images runs this under a virtual display (Debian package xvfb).

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Draw the block with its wiring, then the cells alone
save_image -area $die_area -width 1400 $::env(REPORTS_DIR)/6_final_layout.png
gui::set_display_controls "Nets/*" visible false
save_image -area $die_area -width 1000 $::env(REPORTS_DIR)/6_final_cells.png
exit
