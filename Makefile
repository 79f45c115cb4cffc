# ============================================================================
# Makefile : rcal build, test, layout and hand-off targets
# ============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/rcal.toml
JOBS    ?= 4

include flow/flow.mk
include flow/backend.mk
include flow/handoff.mk
include flow/integration.mk

.PHONY: all test model_test bench function xprop reset_mutant reset_states early grid_drc scan_check final_scan_check ci_flow signoff clean

all: test

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
model_test:
	python3 -m pytest -q model

cases:
	python3 tests/gen_cases.py

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(JOBS)

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(JOBS)

xprop:
	bash tests/xprop/run.sh

reset_mutant:
	python3 tests/mutants/reset_mutant.py $(MUTANT_FLAGS)

# The testbench from chosen power-up states and from 2,000 random ones
RESET_STATES_DIR ?= build/reset_states

reset_states:
	python3 tests/reset_states/run.py --out $(RESET_STATES_DIR) --jobs $(JOBS)

# ----------------------------------------------------------------------------
# Layout through global placement, as CI runs it
# ----------------------------------------------------------------------------
early: $(FLOW_DIR)/place.odb
	signoff run $(CONFIG) --early $(FLOW_DIR)/place.odb --out build/signoff/early -j $(JOBS)

# The power grid and macros alone through the DRC deck, right after the grid
# stage (see flow/scripts/grid_layout.tcl)
grid_drc: $(FLOW_DIR)/pdn.odb
	@mkdir -p $(FLOW_DIR)/logs
	$(RUN_FLOW) flow/scripts/grid_layout.tcl > $(FLOW_DIR)/logs/grid_layout.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/grid_layout.log; exit 1; }
	signoff run $(CONFIG) -D layout=$(FLOW_DIR)/grid/grid --only drc --out build/signoff/grid_drc -j $(JOBS)

scan_check: $(FLOW_DIR)/place.odb
	bash tests/scan/run.sh $(FLOW_DIR)/place.odb

ci_flow: place floorplan_check scan_check early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The function checks and the flow share no files, so they run side by side
test:
	$(MAKE) --no-print-directory -j 3 --output-sync=target model_test function xprop reset_mutant reset_states ci_flow

# ----------------------------------------------------------------------------
# Sign-off and hand-off
# ----------------------------------------------------------------------------
# The own checks and the hand-off views, which the sign-off run compares
# with the committed ones, come first. A miss in one of them does not stop
# the others or the sign-off run, and the target fails if any failed.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_CHECKS = clock_report slvt_share port_timing floorplan_check final_scan_check xprop reset_mutant reset_states handoff

signoff: finish
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	signoff run $(CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

final_scan_check: $(FLOW_DIR)/final.odb
	bash tests/scan/run.sh $(FLOW_DIR)/final.odb

clean:
	rm -rf build/*
