# Floorplan hook

# Place the pins and keep the notch empty
source $::env(BRU_FLOORPLAN)/floorplan.tcl
