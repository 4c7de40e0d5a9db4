# Exedra-LSH build

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(PROJECT_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export FLOW_HOME
export PDK_ROOT ?= /opt/pdk

.PHONY: all test ci-place signoff signoff-lock-design-bench model

all: test

include flow/lsh_table/level.mk
-include flow/exedra_lsh/level.mk
include tests/latency/latency.mk
include tests/four_state/four_state.mk
include tests/rate/rate.mk
include tests/scan/scan.mk
include tests/checks/checks.mk
include tests/timing_scripts/timing_scripts.mk
include flow/handoff.mk

# Placed partition, as CI runs it
ci-place: lsh_table-check-placed

# Source checks on both levels, mutants included
signoff-lock-design-bench:
	signoff run signoff/lsh_table.toml --only lock,design,bench,mutants,coverage --out build/signoff/lsh_table.function
	signoff run signoff/exedra_lsh.toml --only lock,design,bench,mutants,coverage --out build/signoff/exedra_lsh.function

# Protocol models, outside CI
model:
	scripts/run_models.sh

# Every check that runs on a landing
test: signoff-lock-design-bench latency four-state four-state-selftest checks-selftest ci-place \
  lsh_table-check-floorplan lsh_table-early exedra_lsh-early

# Whole sign-off of both levels, from routed layouts, and the project's own checks
# The top is built only once the partition's views exist, since its flow reads them. Every step
# runs even when an earlier one fails, and the target fails if any did.
signoff: lsh_table-eco
	$(MAKE) exedra_lsh-top-gds
	@failed=""; \
	for step in "signoff run signoff/lsh_table.toml --out build/signoff/lsh_table" \
	    "signoff run signoff/exedra_lsh.toml --out build/signoff/exedra_lsh" \
	    "$(MAKE) scan-shift" "$(MAKE) scan-shift SCAN_LEVEL=exedra_lsh" "$(MAKE) scan-shift-selftest" \
	    "$(MAKE) scan-exit" \
	    "tests/scan_chains/run.sh $(EXEDRA_LSH_RESULTS)/6_final.odb" \
	    "$(MAKE) check-topmetal2" "$(MAKE) check-channels" "$(MAKE) check-clock-slew" \
	    "$(MAKE) check-clock-slew CLOCK_SLEW_LEVEL=exedra_lsh" "$(MAKE) checks-selftest-layout" \
	    "$(MAKE) clock-tree-report" "$(MAKE) clock-tree-report CLOCK_TREE_DESIGN=exedra_lsh \
	      CLOCK_TREE_DATABASE=$(EXEDRA_LSH_RESULTS)/6_final.odb CLOCK_TREE_SPEF=$(EXEDRA_LSH_RESULTS)/6_final.spef" \
	    "$(MAKE) capture-hold CAPTURE_DATABASE=$(EXEDRA_LSH_RESULTS)/6_final.odb CAPTURE_SPEF=$(EXEDRA_LSH_RESULTS)/6_final.spef" \
	    "$(MAKE) flat-timing FLAT_TOP_DATABASE=$(EXEDRA_LSH_RESULTS)/6_final.odb FLAT_TOP_SPEF=$(EXEDRA_LSH_RESULTS)/6_final.spef" \
	    "$(MAKE) timing-scripts-selftest" "$(MAKE) latency"; do \
	  echo "signoff: $$step"; $$step || failed="$$failed; $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed$$failed"; exit 1; fi
