# Global-route congestion pictures
# make route_images runs this under a virtual display (Debian package xvfb).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(BRU_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(BRU_FLOW)/pre_global_route.tcl

# Route again for the congestion map
# The heat map is drawn from a global route run in this session, on the database as it stands.
global_route -allow_congestion

# Frame the die, and the band and column of the crossbar and rotator
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set die_area [list 0 0 $width $height]
set datapath_area [list [expr {0.25 * $width}] [expr {0.30 * $height}] [expr {0.75 * $width}] $height]
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Save the congestion over the die and over the datapath
gui::set_heatmap Routing rebuild
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $die_area -width 1200 $::env(REPORTS_DIR)/5_1_grt_congestion.png
save_image -area $datapath_area -width 1200 $::env(REPORTS_DIR)/5_1_grt_congestion_datapath.png
exit
