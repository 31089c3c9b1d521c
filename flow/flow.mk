# Gianfarrow-BRU flow targets

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 8
FLOW_RTL ?= $(FLOW_ROOT)/rtl/bru_pkg.sv $(filter-out %/bru_pkg.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)))
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/bru/base
FLOW_STAMPS = $(FLOW_BUILD)/stamps
FLOW_OBJECTS = $(FLOW_BUILD)/objects/asap7/bru/base
FLOW_LOGS = $(FLOW_BUILD)/logs/asap7/bru/base
FLOW_DIR = $(FLOW_ROOT)/flow

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" BRU_RTL="$(FLOW_RTL)"
STAGE = $(FLOW_DIR)/stage.sh $(FLOW_STAMPS)

# The pictures and the figures draw in the OpenROAD GUI under a virtual display, from Debian's xvfb,
# which flow/packages.sh installs where it is missing.
GUI_PACKAGES = bash $(FLOW_DIR)/packages.sh xvfb xvfb-run

# Time a step that ORFS's run target starts, in the same line that its own steps end their logs with
TIMED = /usr/bin/time -a -o $(FLOW_BUILD)/logs/asap7/bru/base/$(1).log \
  -f "Elapsed time: %E[h:]min:sec. CPU time: user %U sys %S (%P). Peak memory: %MKB."

FLOW_SYNTH_INPUTS = $(FLOW_RTL) $(FLOW_DIR)/constraints/bru_func.sdc $(FLOW_DIR)/config.mk
FLOW_FLOORPLAN_INPUTS = $(FLOW_STAMPS)/synth.sha256 $(FLOW_DIR)/floorplan.py $(FLOW_DIR)/post_floorplan.tcl \
  $(FLOW_DIR)/macro_placement.tcl $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/pdn.tcl \
  $(FLOW_DIR)/constraints/bru_func.sdc $(FLOW_DIR)/config.mk
FLOW_PLACE_INPUTS = $(FLOW_STAMPS)/floorplan.sha256 $(FLOW_DIR)/pre_resize.tcl $(FLOW_DIR)/post_resize.tcl \
  $(FLOW_DIR)/post_place.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/scan_chains.py $(FLOW_DIR)/scan_procs.tcl \
  $(FLOW_DIR)/constraints/bru_func.sdc $(FLOW_DIR)/config.mk $(FLOW_CANONICAL_INPUTS)

# Put a repaired database into name order
# A repair frees the cells and nets that it tries and takes back, and the database gives their ids to
# later objects in the order in which they were freed, which follows heap addresses. Two builds of one
# commit then hold the same design under other ids, and the steps after, which walk the database by id,
# part from there (runs/recovery.rst). flow/canonical.tcl rewrites the database through DEF in name
# order and compares the two object by object.
FLOW_CANONICAL_INPUTS = $(FLOW_DIR)/canonical.tcl $(FLOW_DIR)/canonical.py
CANONICAL = $(call TIMED,$(basename $(1))_canonical) $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/canonical.tcl \
  BRU_CANONICAL_DB=$(1) RUN_LOG_NAME_STEM=$(basename $(1))_canonical

.PHONY: synth floorplan place images

synth:
	$(STAGE) synth $(FLOW_RESULTS)/1_synth.odb $(FLOW_SYNTH_INPUTS) -- \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: synth
	$(STAGE) floorplan $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_FLOORPLAN_INPUTS) -- \
	  sh -c '$(call TIMED,2_0_floorplan_outline) $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/floorplan.py RUN_LOG_NAME_STEM=2_0_floorplan_outline \
	  && $(ORFS) do-2_1_floorplan \
	  && $(call TIMED,2_1_scan_swap) $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scan_swap.tcl RUN_LOG_NAME_STEM=2_1_scan_swap \
	  && $(ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc'

place: floorplan
	$(STAGE) place $(FLOW_RESULTS)/3_place.odb $(FLOW_PLACE_INPUTS) -- \
	  sh -c '$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  && $(call CANONICAL,3_4_place_resized.odb) \
	  && $(ORFS) do-3_5_place_dp \
	  && $(call CANONICAL,3_5_place_dp.odb) \
	  && $(ORFS) do-3_place do-3_place.sdc'

images: place
	$(GUI_PACKAGES)
	xvfb-run -a -s "-screen 0 1400x1400x24" $(ORFS) CORNERS=slow run RUN_SCRIPT=$(FLOW_DIR)/images.tcl OR_ARGS=-gui \
	  RUN_LOG_NAME_STEM=3_place_images

# Stages after placement
# FLOW_START names the first stage to run (cts, global_route, route, eco, eco2, eco3, finish or views). A build whose earlier
# stages were copied, or whose config.mk changed after them, resumes there without running them
# again, while each stage still hashes the stamp of the stage before.
FLOW_START ?= synth
FLOW_LATER = $(wordlist $(1),9,cts global_route route eco eco2 eco3 finish views)
FLOW_CTS_AFTER = $(if $(filter $(FLOW_START),$(call FLOW_LATER,1)),,place)
FLOW_GRT_AFTER = $(if $(filter $(FLOW_START),$(call FLOW_LATER,2)),,cts)
FLOW_ROUTE_AFTER = $(if $(filter $(FLOW_START),$(call FLOW_LATER,3)),,global_route)
FLOW_ECO_AFTER = $(if $(filter $(FLOW_START),$(call FLOW_LATER,4)),,route)
FLOW_ECO2_AFTER = $(if $(filter $(FLOW_START),$(call FLOW_LATER,5)),,eco)
FLOW_ECO3_AFTER = $(if $(filter $(FLOW_START),$(call FLOW_LATER,6)),,eco2)
FLOW_FINISH_AFTER = $(if $(filter $(FLOW_START),$(call FLOW_LATER,7)),,eco3)
FLOW_VIEWS_AFTER = $(if $(filter $(FLOW_START),$(call FLOW_LATER,8)),,finish)

FLOW_CTS_INPUTS = $(FLOW_STAMPS)/place.sha256 $(FLOW_DIR)/pre_cts.tcl $(FLOW_DIR)/post_cts.tcl $(FLOW_DIR)/leaf_sizing.tcl \
  $(FLOW_DIR)/scan_restitch.tcl $(FLOW_DIR)/scan_tree_order.py $(FLOW_DIR)/scan_procs.tcl \
  $(FLOW_DIR)/constraints/bru_func.sdc $(FLOW_DIR)/config.mk $(FLOW_CANONICAL_INPUTS)
FLOW_GRT_INPUTS = $(FLOW_STAMPS)/cts.sha256 $(FLOW_DIR)/pre_global_route.tcl $(FLOW_DIR)/post_global_route.tcl \
  $(FLOW_DIR)/stage_reports.tcl $(FLOW_DIR)/config.mk $(FLOW_CANONICAL_INPUTS)
FLOW_ROUTE_INPUTS = $(FLOW_STAMPS)/global_route.sha256 $(FLOW_DIR)/config.mk
FLOW_ECO_INPUTS = $(FLOW_STAMPS)/route.sha256 $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_apply.tcl $(FLOW_DIR)/eco_retry.sh \
  $(FLOW_DIR)/pre_global_route.tcl $(FLOW_DIR)/constraints/bru_func.sdc \
  $(FLOW_DIR)/config.mk
FLOW_ECO2_INPUTS = $(FLOW_STAMPS)/eco.sha256 $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_apply.tcl $(FLOW_DIR)/eco_retry.sh \
  $(FLOW_DIR)/pre_global_route.tcl $(FLOW_DIR)/constraints/bru_func.sdc \
  $(FLOW_DIR)/config.mk
FLOW_ECO3_INPUTS = $(FLOW_STAMPS)/eco2.sha256 $(FLOW_DIR)/eco_hold.tcl $(FLOW_DIR)/eco_apply.tcl \
  $(FLOW_DIR)/constraints/bru_func.sdc $(FLOW_DIR)/config.mk
FLOW_FINISH_INPUTS = $(FLOW_STAMPS)/eco3.sha256 $(FLOW_DIR)/pre_final_report.tcl \
  $(FLOW_DIR)/post_final_report.tcl $(FLOW_DIR)/stage_reports.tcl $(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/config.mk
FLOW_VIEWS_INPUTS = $(FLOW_STAMPS)/finish.sha256 $(FLOW_DIR)/timing_model.tcl $(FLOW_DIR)/timing_model.py \
  $(FLOW_DIR)/constraints/bru_func.sdc $(FLOW_DIR)/config.mk

.PHONY: cts global_route route eco eco2 eco3 finish views

cts: $(FLOW_CTS_AFTER)
	$(STAGE) cts $(FLOW_RESULTS)/4_cts.odb $(FLOW_CTS_INPUTS) -- \
	  sh -c '$(ORFS) do-4_1_cts && $(call CANONICAL,4_1_cts.odb) && $(ORFS) do-4_cts'

global_route: $(FLOW_GRT_AFTER)
	$(STAGE) global_route $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_GRT_INPUTS) -- \
	  sh -c '$(ORFS) do-5_1_grt && $(call CANONICAL,5_1_grt.odb)'

route: $(FLOW_ROUTE_AFTER)
	$(STAGE) route $(FLOW_RESULTS)/5_route.odb $(FLOW_ROUTE_INPUTS) -- \
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Timing ECO on the routed database, which writes the 5_route.odb that finish reads
eco: $(FLOW_ECO_AFTER)
	$(STAGE) eco $(FLOW_RESULTS)/5_route.odb $(FLOW_ECO_INPUTS) -- \
	  sh -c 'rm -f $(FLOW_OBJECTS)/5_5_eco_reroute.txt $(FLOW_LOGS)/5_5_eco_apply_attempt*.log \
	  && $(call TIMED,5_4_eco) $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  && $(FLOW_DIR)/eco_retry.sh $(FLOW_LOGS)/5_5_eco_apply.log $(FLOW_OBJECTS)/5_5_eco_reroute.txt \
	    $(call TIMED,5_5_eco_apply) $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply \
	  && mkdir -p $(FLOW_ECO2_RESULTS) \
	  && cp $(FLOW_RESULTS)/5_route.odb $(FLOW_ECO2_RESULTS)/5_3_fillcell.odb \
	  && cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_ECO2_RESULTS)/5_1_grt.sdc'

# A second round of the same ECO on the first round's routed database
# The first round's edits are timed in its own session with the new nets unannotated, and its
# detailed route moves the wires of the nets it touches: in run full-4e a clock buffer at a slow
# register clock pin clocked that register 46 ps later than the session read (its input took the
# long wire's 126 ps of slew), and a rerouted clock net clocked a crossbar register earlier, which
# left setup at -34.3 ps and hold at -9.3 ps. The second round extracts the first round's routed
# database, times it and mends what is left. It runs as the flow variant eco2, so that its
# database, edits and logs stay apart, and the first round's result stays its input.
FLOW_ECO2_RESULTS = $(FLOW_BUILD)/results/asap7/bru/eco2
FLOW_ECO2_OBJECTS = $(FLOW_BUILD)/objects/asap7/bru/eco2
FLOW_ECO2_LOGS = $(FLOW_BUILD)/logs/asap7/bru/eco2
TIMED2 = /usr/bin/time -a -o $(FLOW_ECO2_LOGS)/$(1).log \
  -f "Elapsed time: %E[h:]min:sec. CPU time: user %U sys %S (%P). Peak memory: %MKB."

eco2: $(FLOW_ECO2_AFTER)
	$(STAGE) eco2 $(FLOW_ECO2_RESULTS)/5_route.odb $(FLOW_ECO2_INPUTS) $(FLOW_ECO2_RESULTS)/5_3_fillcell.odb -- \
	  sh -c 'mkdir -p $(FLOW_ECO2_LOGS) $(FLOW_ECO2_OBJECTS) \
	  && rm -f $(FLOW_ECO2_OBJECTS)/5_5_eco_reroute.txt $(FLOW_ECO2_LOGS)/5_5_eco_apply_attempt*.log \
	  && $(call TIMED2,5_4_eco) $(ORFS) FLOW_VARIANT=eco2 run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  && $(FLOW_DIR)/eco_retry.sh $(FLOW_ECO2_LOGS)/5_5_eco_apply.log $(FLOW_ECO2_OBJECTS)/5_5_eco_reroute.txt \
	    $(call TIMED2,5_5_eco_apply) $(ORFS) FLOW_VARIANT=eco2 run RUN_SCRIPT=$(FLOW_DIR)/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply \
	  && cp $(FLOW_ECO2_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.odb \
	  && cp $(FLOW_ECO2_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_route.sdc \
	  && cp $(FLOW_ECO2_LOGS)/5_4_eco.log $(FLOW_LOGS)/5_6_eco2.log \
	  && cp $(FLOW_ECO2_LOGS)/5_5_eco_apply.log $(FLOW_LOGS)/5_7_eco2_apply.log'

# Hold margin by threshold swaps on the second round's routed database (flow/eco_hold.tcl)
# The ECO's rounds time their edits before routing them (run full-4g: +0.02 ps at FF in the second
# round's session, -0.313 ps at sign-off once routed), so this stage extracts the routed result and
# swaps the drivers of the endpoints it reads under 2 ps to a slower threshold. Swaps need no routing; it runs as the flow variant eco3 on a copy of
# the second round's own result, so that its input stays put when it runs again.
FLOW_ECO3_RESULTS = $(FLOW_BUILD)/results/asap7/bru/eco3
FLOW_ECO3_OBJECTS = $(FLOW_BUILD)/objects/asap7/bru/eco3
FLOW_ECO3_LOGS = $(FLOW_BUILD)/logs/asap7/bru/eco3
TIMED3 = /usr/bin/time -a -o $(FLOW_ECO3_LOGS)/$(1).log \
  -f "Elapsed time: %E[h:]min:sec. CPU time: user %U sys %S (%P). Peak memory: %MKB."

eco3: $(FLOW_ECO3_AFTER)
	$(STAGE) eco3 $(FLOW_ECO3_RESULTS)/5_route.odb $(FLOW_ECO3_INPUTS) $(FLOW_ECO2_RESULTS)/5_route.odb -- \
	  sh -c 'mkdir -p $(FLOW_ECO3_RESULTS) $(FLOW_ECO3_LOGS) $(FLOW_ECO3_OBJECTS) \
	  && cp $(FLOW_ECO2_RESULTS)/5_route.odb $(FLOW_ECO3_RESULTS)/5_3_fillcell.odb \
	  && cp $(FLOW_ECO2_RESULTS)/5_route.sdc $(FLOW_ECO3_RESULTS)/5_1_grt.sdc \
	  && rm -f $(FLOW_ECO3_LOGS)/5_4_eco.log $(FLOW_ECO3_LOGS)/5_5_eco_apply.log \
	  && $(call TIMED3,5_4_eco) $(ORFS) FLOW_VARIANT=eco3 run RUN_SCRIPT=$(FLOW_DIR)/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  && $(call TIMED3,5_5_eco_apply) $(ORFS) FLOW_VARIANT=eco3 run RUN_SCRIPT=$(FLOW_DIR)/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply \
	  && cp $(FLOW_ECO3_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.odb \
	  && cp $(FLOW_ECO3_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_route.sdc \
	  && cp $(FLOW_ECO3_LOGS)/5_4_eco.log $(FLOW_LOGS)/5_8_eco3_hold.log \
	  && cp $(FLOW_ECO3_LOGS)/5_5_eco_apply.log $(FLOW_LOGS)/5_9_eco3_apply.log'

finish: $(FLOW_FINISH_AFTER)
	$(STAGE) finish $(FLOW_RESULTS)/bru.lef $(FLOW_FINISH_INPUTS) -- \
	  sh -c '$(ORFS) do-finish && $(ORFS) do-gds \
	  && $(call TIMED,6_abstract) $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/abstract.tcl RUN_LOG_NAME_STEM=6_abstract'

# Hand-off timing views: a Liberty model of the routed block at each corner, one corner a session
views: $(FLOW_VIEWS_AFTER)
	$(STAGE) views $(FLOW_RESULTS)/bru_fast.lib $(FLOW_VIEWS_INPUTS) -- \
	  sh -c '$(call TIMED,6_model_slow) $(ORFS) CORNERS=slow run RUN_SCRIPT=$(FLOW_DIR)/timing_model.tcl RUN_LOG_NAME_STEM=6_model_slow \
	  && $(call TIMED,6_model_typ) $(ORFS) CORNERS=typ run RUN_SCRIPT=$(FLOW_DIR)/timing_model.tcl RUN_LOG_NAME_STEM=6_model_typ \
	  && $(call TIMED,6_model_fast) $(ORFS) CORNERS=fast run RUN_SCRIPT=$(FLOW_DIR)/timing_model.tcl RUN_LOG_NAME_STEM=6_model_fast'

# Stage reports and pictures
# FLOW_REPORT_STAGE names the database (4_cts, 5_1_grt or 6_final), read at one corner a session.
FLOW_REPORT_STAGE ?= 4_cts
FLOW_REPORT_MODE ?= func

.PHONY: stage_report route_images final_images

stage_report:
	for corner in slow fast; do \
	  $(ORFS) CORNERS=$$corner run RUN_SCRIPT=$(FLOW_DIR)/report_stage.tcl BRU_STAGE=$(FLOW_REPORT_STAGE) \
	    BRU_MODE=$(FLOW_REPORT_MODE) RUN_LOG_NAME_STEM=report_$(FLOW_REPORT_STAGE)_$(FLOW_REPORT_MODE)_$$corner || exit 1; \
	done

route_images:
	$(GUI_PACKAGES)
	xvfb-run -a -s "-screen 0 1400x1400x24" $(ORFS) CORNERS=slow run RUN_SCRIPT=$(FLOW_DIR)/images_route.tcl OR_ARGS=-gui \
	  BRU_STAGE=$(FLOW_REPORT_STAGE) \
	  RUN_LOG_NAME_STEM=5_1_grt_images

final_images:
	$(GUI_PACKAGES)
	xvfb-run -a -s "-screen 0 1400x1400x24" $(ORFS) CORNERS=slow run RUN_SCRIPT=$(FLOW_DIR)/images_final.tcl OR_ARGS=-gui \
	  RUN_LOG_NAME_STEM=6_final_images

# Figures kept from the final run: SLVT share, clock insertion and skew, worst slack of each rotator
# stage and the global-route congestion over the rotator and crossbar
FLOW_FIGURES_STAGE ?= 6_final

.PHONY: figures

figures:
	$(GUI_PACKAGES)
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/report_figures.tcl RUN_LOG_NAME_STEM=figures \
	  BRU_FIGURES_DB=$(FLOW_RESULTS)/$(FLOW_FIGURES_STAGE).odb BRU_FIGURES_DIR=$(FLOW_BUILD)/figures

# Timing correlation of the stage estimates with the routed database
# Setup at the slow corner on the worst 200 endpoints and hold at the fast corner on the worst 100,
# one stage database a session. The latest stage present picks the endpoints, and every earlier
# stage must time the same ones. CORRELATION_RESULTS may name another build's results, which are
# only read.
CORRELATION_RESULTS ?= $(FLOW_RESULTS)
CORRELATION_DIR ?= $(FLOW_BUILD)/correlation
CORRELATION_STAGES = 6_final 5_1_grt 4_cts 3_place

.PHONY: correlation

correlation:
	mkdir -p $(CORRELATION_DIR)
	rm -f $(CORRELATION_DIR)/setup_* $(CORRELATION_DIR)/hold_* $(CORRELATION_DIR)/correlation*
	stages=""; \
	for stage in $(CORRELATION_STAGES); do \
	  if [ -f $(CORRELATION_RESULTS)/$$stage.odb ]; then \
	    stages="$$stages $$stage"; \
	  else \
	    echo "correlation: $$stage.odb missing from $(CORRELATION_RESULTS)"; \
	  fi; \
	done; \
	if [ -z "$$stages" ]; then \
	  echo "correlation: no stage database in $(CORRELATION_RESULTS)"; \
	  exit 1; \
	fi; \
	for check in setup hold; do \
	  if [ $$check = setup ]; then corner=slow; count=200; else corner=fast; count=100; fi; \
	  reference=1; \
	  for stage in $$stages; do \
	    $(ORFS) CORNERS=$$corner run RUN_SCRIPT=$(FLOW_DIR)/report_correlation.tcl \
	      BRU_STAGE=$$stage BRU_CHECK=$$check BRU_CORRELATION_COUNT=$$count BRU_CORRELATION_REFERENCE=$$reference \
	      BRU_CORRELATION_RESULTS=$(CORRELATION_RESULTS) BRU_CORRELATION_DIR=$(CORRELATION_DIR) \
	      RUN_LOG_NAME_STEM=correlation_$${check}_$$stage || exit 1; \
	    reference=0; \
	  done; \
	done; \
	python3 $(FLOW_DIR)/correlation.py $(CORRELATION_DIR) $$stages

# Clock tree breakdown
# Insertion and skew by sink kind and by clock gate, local skew of the worst paths, clock slew and
# the tree's cells, at each corner in a session of its own. CLOCK_STAGE names the database (4_cts,
# 5_1_grt or 6_final), CLOCK_RESULTS the results folder, which is only read.
CLOCK_STAGE ?= 4_cts
CLOCK_RESULTS ?= $(FLOW_RESULTS)
CLOCK_DIR ?= $(FLOW_BUILD)/clocks

.PHONY: clock_report

clock_report:
	rm -f $(CLOCK_DIR)/clocks_$(CLOCK_STAGE)_*
	for corner in slow fast; do \
	  $(ORFS) CORNERS=$$corner run RUN_SCRIPT=$(FLOW_DIR)/report_clocks.tcl BRU_STAGE=$(CLOCK_STAGE) \
	    BRU_CLOCK_RESULTS=$(CLOCK_RESULTS) BRU_CLOCK_DIR=$(CLOCK_DIR) \
	    RUN_LOG_NAME_STEM=clocks_$(CLOCK_STAGE)_$$corner || exit 1; \
	done

# Standard cells of the final database coloured by unit
# BRU_RUN names the run that built the database, and the picture's title shows it.
.PHONY: unit_images

unit_images:
	$(GUI_PACKAGES)
	xvfb-run -a -s "-screen 0 1400x1400x24" $(ORFS) CORNERS=slow run RUN_SCRIPT=$(FLOW_DIR)/images_units.tcl OR_ARGS=-gui \
	  BRU_RUN="$(BRU_RUN)" RUN_LOG_NAME_STEM=6_final_units
