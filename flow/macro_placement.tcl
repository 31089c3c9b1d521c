# Macro placement hook

source $::env(BRU_FLOORPLAN)/macros.tcl
