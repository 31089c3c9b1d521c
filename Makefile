# Gianfarrow-BRU build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/bru.toml

-include flow/flow.mk

.PHONY: signoff-packages help ci test unit model-test xcheck bench mutants model ci-place scan-shift model-timing signoff release-record

help:
	@echo "make ci          what CI runs: unit and model tests, bench, coverage and mutants, flow to placement with its checks, clock tree, scan shift"
	@echo "make bench       signoff lock, design and bench"
	@echo "make model       Murphi models of the slot scheduler (outside CI)"
	@echo "make place       synthesis, floorplan and placement"
	@echo "make model-timing  the Liberty views against flat timing (MODEL_TIMING_RESULTS names the views' folder)"
	@echo "make signoff     the whole flow to GDS, the project's own checks on it, then signoff (hours)"

# Tests of the project's own
test: unit model-test xcheck

unit:
	bash tests/run_unit.sh

model-test:
	python3 -m pytest -q tests/test_model.py tests/test_timing_model.py

xcheck:
	bash tests/xcheck/run.sh

# Sign-off of the function
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

# Model checking of the slot scheduler
model:
	bash flow/packages.sh rumur rumur
	bash model/murphi/run.sh

# Flow through placement with its checks and the early sign-off, then the clock tree
ci-place:
	bash flow/ci_place.sh

# Scan shift through every chain, stitched again in clock tree order
scan-shift:
	bash tests/scan/run.sh build/flow/results/asap7/bru/base/4_cts.odb

# Liberty views against flat timing of the routed netlist
MODEL_TIMING_RESULTS ?= build/flow/results/asap7/bru/base

model-timing:
	bash tests/model_timing/run.sh $(MODEL_TIMING_RESULTS)

ci: test mutants ci-place scan-shift

# Whole sign-off from a clean checkout
# Every own check runs even when an earlier one fails, and the target fails if any did.
FINAL_DB := build/flow/results/asap7/bru/base/6_final.odb

# The figures draw the congestion map under a virtual display, so its package is installed before the flow starts.
signoff-packages:
	$(GUI_PACKAGES)

signoff: signoff-packages finish
	status=0; \
	$(MAKE) --no-print-directory views FLOW_START=views || status=1; \
	bash tests/xcheck/run.sh || status=1; \
	bash tests/scan/run.sh $(FINAL_DB) || status=1; \
	bash tests/model_timing/run.sh $(dir $(FINAL_DB)) || status=1; \
	openroad -python -exit flow/check_floorplan.py $(FINAL_DB) build/flow/floorplan/floorplan.json flow/config.mk || status=1; \
	$(MAKE) -f flow/flow.mk figures || status=1; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/bru | tee build/signoff_bru.log || status=1; \
	exit $$status

# Release record of the last whole sign-off, with the committed views' checksums
# RUN_NAME names the run, RECORD_LOG the output of signoff run --record on its build. SECOND_BUILD, with SECOND_LOG, SECOND_COMMIT and SECOND_NAME, adds a second
# clean-checkout run of the release commit, and the record then compares the two runs' files.
RELEASE ?= 1.5
RUN_NAME ?=
RUN_COMMIT ?=
RECORD_LOG ?=
SECOND_BUILD ?=
SECOND_LOG ?= $(SECOND_BUILD)/signoff_bru.log
SECOND_COMMIT ?=
SECOND_NAME ?=

release-record:
	python3 flow/release_record.py --release $(RELEASE) --build build --signoff-log build/signoff_bru.log \
	  --views views --output runs/release-$(RELEASE).rst $(if $(RUN_NAME),--run-name $(RUN_NAME)) \
	  $(if $(RUN_COMMIT),--run-commit $(RUN_COMMIT)) $(if $(RECORD_LOG),--record-log $(RECORD_LOG)) \
	  $(if $(SECOND_BUILD),--second-build $(SECOND_BUILD) --second-signoff-log $(SECOND_LOG)) \
	  $(if $(SECOND_COMMIT),--second-commit $(SECOND_COMMIT)) $(if $(SECOND_NAME),--second-name $(SECOND_NAME))

# Hand-off constraints against the committed ones on the routed block
HANDOFF_RESULTS ?= build/flow/results/asap7/bru/base

.PHONY: handoff-sdc

handoff-sdc:
	bash tests/handoff_sdc/run.sh $(HANDOFF_RESULTS)
