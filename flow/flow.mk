# Gianfarrow-BRU flow targets

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 8
FLOW_RTL ?= $(FLOW_ROOT)/rtl/bru_pkg.sv $(filter-out %/bru_pkg.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)))
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/bru/base
FLOW_STAMPS = $(FLOW_BUILD)/stamps
FLOW_DIR = $(FLOW_ROOT)/flow

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" BRU_RTL="$(FLOW_RTL)"
STAGE = $(FLOW_DIR)/stage.sh $(FLOW_STAMPS)

FLOW_SYNTH_INPUTS = $(FLOW_RTL) $(FLOW_DIR)/constraints/bru_func.sdc $(FLOW_DIR)/config.mk
FLOW_FLOORPLAN_INPUTS = $(FLOW_STAMPS)/synth.sha256 $(FLOW_DIR)/floorplan.py $(FLOW_DIR)/post_floorplan.tcl \
  $(FLOW_DIR)/macro_placement.tcl $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/pdn.tcl \
  $(FLOW_DIR)/constraints/bru_func.sdc $(FLOW_DIR)/config.mk
FLOW_PLACE_INPUTS = $(FLOW_STAMPS)/floorplan.sha256 $(FLOW_DIR)/pre_resize.tcl $(FLOW_DIR)/post_resize.tcl \
  $(FLOW_DIR)/post_place.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/scan_chains.py \
  $(FLOW_DIR)/constraints/bru_func.sdc $(FLOW_DIR)/config.mk

.PHONY: synth floorplan place images

synth:
	$(STAGE) synth $(FLOW_RESULTS)/1_synth.odb $(FLOW_SYNTH_INPUTS) -- \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: synth
	$(STAGE) floorplan $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_FLOORPLAN_INPUTS) -- \
	  sh -c '$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/floorplan.py RUN_LOG_NAME_STEM=2_0_floorplan_outline \
	  && $(ORFS) do-2_1_floorplan \
	  && $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scan_swap.tcl RUN_LOG_NAME_STEM=2_1_scan_swap \
	  && $(ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc'

place: floorplan
	$(STAGE) place $(FLOW_RESULTS)/3_place.odb $(FLOW_PLACE_INPUTS) -- \
	  $(ORFS) do-place

images: place
	xvfb-run -a -s "-screen 0 1400x1400x24" $(ORFS) CORNERS=slow run RUN_SCRIPT=$(FLOW_DIR)/images.tcl OR_ARGS=-gui \
	  RUN_LOG_NAME_STEM=3_place_images
