# Gianfarrow-BRU flow settings

BRU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export BRU_FLOW := $(BRU_ROOT)/flow

# Design
export PLATFORM = asap7
export DESIGN_NAME = bru
export DESIGN_NICKNAME = bru
BRU_RTL ?= $(BRU_ROOT)/rtl/bru_pkg.sv $(filter-out %/bru_pkg.sv,$(sort $(wildcard $(BRU_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(BRU_RTL)
export SDC_FILE = $(BRU_FLOW)/constraints/bru_func.sdc
export OR_SEED = 1

# Accumulator store macro, typical view only
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# Adders go to ABC rather than to the stock full-adder cells, and Yosys runs no ABC pass of its own.
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# Floorplan
# floorplan.py writes DIE_AREA and CORE_AREA for the outline frozen at RTL freeze.
# It keeps the row halo below off the macros too.
BRU_FLOORPLAN ?= $(WORK_HOME)/floorplan
-include $(BRU_FLOORPLAN)/floorplan.mk
export BRU_FLOORPLAN
export POST_FLOORPLAN_TCL = $(BRU_FLOW)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(BRU_FLOW)/macro_placement.tcl
export PDN_TCL = $(BRU_FLOW)/pdn.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_RESIZE_TCL = $(BRU_FLOW)/pre_resize.tcl
export POST_RESIZE_TCL = $(BRU_FLOW)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(BRU_FLOW)/post_place.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree
# Timing is repaired in the hook after the tree, with the constraints read again, because the port
# budgets follow the tree's mean arrival. SDC_FILE is unset by then, so the hook reads them by
# BRU_SDC_FILE. The builder takes one BUFx12 type, which keeps every level's delay alike, and the
# hook then sizes the leaf buffers to their loads (flow/leaf_sizing.tcl). Clusters of 20 registers within
# 40 um left far sinks of seven leaf nets at 122 ps of slew at TT on run full-2 (limit 60); the
# clusters are held to 30 um.
export PRE_CTS_TCL = $(BRU_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(BRU_FLOW)/post_cts.tcl
export BRU_SDC_FILE = $(BRU_FLOW)/constraints/bru_func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 30
# CTS_ARGS replaces the flags that the three settings above give, so they are repeated here. The tree
# is built without dummy loads: on full-7's placement they were 248 clkload cells (29.3 um2) that
# balanced light leaves by adding capacitance, and register skew at the slow corner fell from 131.3 to
# 113.4 ps without them.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -buf_list $(CTS_BUF_LIST) -dont_use_dummy_load

# Repair margins, in ps
# The macro inputs need 50 ps of hold, which the Liberty view states, so the flow's own margins only
# cover the difference between the flow's estimate and sign-off's extraction. Setup after detailed
# routing and extraction came out up to about 30 ps worse than the global route's estimate on run
# full-2 (runs/full.rst). For hold, the endpoints that global routing leaves under 20 ps at FF moved
# by -0.5 ps on average from the global route's estimate to extraction on run full-6, with a standard
# deviation of 2.8 ps and a 1% point of -10 ps (runs/recovery.rst). 12 ps is that mean plus four
# standard deviations, and leaves about 40 endpoints under zero to the ECO rounds.
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN = 12
# Slew and capacitance are repaired to 80% of the Liberty limits: on full-2, 16 pins ended over the
# 320 ps limit after detailed routing although the global route's repair had met it.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(BRU_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(BRU_FLOW)/post_global_route.tcl

# Detailed route
export DETAILED_ROUTE_END_ITERATION = 40

# Final report
export PRE_FINAL_REPORT_TCL = $(BRU_FLOW)/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(BRU_FLOW)/post_final_report.tcl
