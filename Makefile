# Beechwood-CDEQ slice: model, testbench, flow and sign-off

PYTHON ?= python3
SIGNOFF_CONFIG := signoff/cdeq_slice.toml
BUILD := build

.PHONY: all model cases cases-check bench bench-ci early four-state four-state-synth four-state-final ci signoff

all: bench

# reference model and its vectors
model:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

# testbench on the RTL through the sign-off tool
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

include flow/flow.mk

# coverage and mutants join the bench once it passes
bench-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

# constraints and taps on the database that continuous integration placed
early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)-ci/placed.odb --out $(BUILD)/signoff/early

# four-state simulation after reset, on the RTL and on the netlist that
# continuous integration synthesizes
four-state:
	BUILD_DIR=$(BUILD)/four_state tests/four_state/run.sh

four-state-synth: ci-flow
	BUILD_DIR=$(BUILD)/four_state_synth tests/four_state/run.sh $(FLOW_OUT)-ci/synth.v

# ahb_if with the set_broken register reading main_copy 50 ps late
.PHONY: race
race:
	status=0; \
	BUILD_DIR=$(BUILD)/unit/race tests/unit/run_race.sh || status=1; \
	BUILD_DIR=$(BUILD)/unit/return_race tests/unit/run_return_race.sh || status=1; \
	exit $$status

# continuous integration: model, vectors, bench, coverage and mutants, four-state
# simulation, flow to placement, floorplan targets, early sign-off
ci: model cases-check bench-ci four-state four-state-synth race early

four-state-final: $(FLOW_FINAL_DB)
	BUILD_DIR=$(BUILD)/four_state_final tests/four_state/run.sh $(FLOW_OUT)/final/cdeq_slice.v

# the whole sign-off on the flow's final database and GDS, both modes, and
# the own checks on the same database; every part runs, and any failure
# fails the target
signoff: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/full || status=1; \
	for check in vt-mix clock-report scan-shift four-state-final; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status
