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
include tests/slots/slots.mk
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
test: signoff-lock-design-bench latency four-state four-state-selftest checks-selftest slot-check ci-place \
  lsh_table-check-floorplan lsh_table-early exedra_lsh-early

# Whole sign-off of both levels, from routed layouts, and the project's own checks
# The top is built only once the partition's views exist, since its flow reads them. The partition's
# sign-off runs beside the top's flow, and the own checks beside the top's sign-off, each on cores of
# its own, since none of them reads another's results, except that the top's LVS takes the partition as
# clean from the partition's sign-off, which ends hours before the top's flow does. Every part runs even when another fails
# (make -k), and the target fails if any did. Each part's cores and thread count are fixed.
SIGNOFF_TOP_CPUS ?= 0-11
SIGNOFF_TOP_CORES ?= 12
SIGNOFF_SIDE_CPUS ?= 12-14
SIGNOFF_SIDE_CORES ?= 3
# A whole run records each level's figures in runs/signoff.csv once the level passes, for the
# record check of later runs; commit the file after a release run.
SIGNOFF_RECORD ?= --record
.PHONY: signoff-partition signoff-top-gds signoff-top signoff-checks
signoff: lsh_table-eco
	$(MAKE) -k -j3 signoff-partition signoff-top signoff-checks

signoff-partition:
	taskset -c $(SIGNOFF_SIDE_CPUS) signoff run -j $(SIGNOFF_SIDE_CORES) $(SIGNOFF_RECORD) signoff/lsh_table.toml \
	  --out build/signoff/lsh_table

# The top's flow runs its stages one at a time, as it does alone.
signoff-top-gds:
	$(MAKE) -j1 --no-keep-going exedra_lsh-top-gds

signoff-top: signoff-top-gds
	taskset -c $(SIGNOFF_TOP_CPUS) signoff run -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_RECORD) signoff/exedra_lsh.toml \
	  --out build/signoff/exedra_lsh

signoff-checks: signoff-top-gds
	@failed=""; \
	for step in "$(MAKE) -j1 scan-shift" "$(MAKE) -j1 scan-shift SCAN_LEVEL=exedra_lsh" "$(MAKE) -j1 scan-shift-selftest" \
	    "$(MAKE) -j1 scan-exit" \
	    "tests/scan_chains/run.sh $(EXEDRA_LSH_RESULTS)/6_final.odb" \
	    "$(MAKE) -j1 check-topmetal2" "$(MAKE) -j1 check-antenna" \
	    "$(MAKE) -j1 check-antenna ANTENNA_GDS=$(LSH_TABLE_ECO_RESULTS)/6_final.gds ANTENNA_TOP=lsh_table" \
	    "$(MAKE) -j1 check-channels" "$(MAKE) -j1 check-clock-slew" \
	    "$(MAKE) -j1 check-clock-slew CLOCK_SLEW_LEVEL=exedra_lsh" "$(MAKE) -j1 checks-selftest-layout" \
	    "$(MAKE) -j1 clock-tree-report" "$(MAKE) -j1 clock-tree-report CLOCK_TREE_DESIGN=exedra_lsh \
	      CLOCK_TREE_DATABASE=$(EXEDRA_LSH_RESULTS)/6_final.odb CLOCK_TREE_SPEF=$(EXEDRA_LSH_RESULTS)/6_final.spef" \
	    "$(MAKE) -j1 capture-hold CAPTURE_DATABASE=$(EXEDRA_LSH_RESULTS)/6_final.odb CAPTURE_SPEF=$(EXEDRA_LSH_RESULTS)/6_final.spef" \
	    "$(MAKE) -j1 flat-timing FLAT_TOP_DATABASE=$(EXEDRA_LSH_RESULTS)/6_final.odb FLAT_TOP_SPEF=$(EXEDRA_LSH_RESULTS)/6_final.spef" \
	    "$(MAKE) -j1 flat-timing FLAT_TOP=lsh_table FLAT_TOP_DATABASE=$(LSH_TABLE_ECO_RESULTS)/6_final.odb \
	      FLAT_TOP_SPEF=$(LSH_TABLE_ECO_RESULTS)/6_final.spef FLAT_PARTITION_DATABASE=" \
	    "$(MAKE) -j1 timing-scripts-selftest" "$(MAKE) -j1 latency" "$(MAKE) -j1 rate-full" "$(MAKE) -j1 slot-check"; do \
	  echo "signoff: $$step"; taskset -c $(SIGNOFF_SIDE_CPUS) \
	    env TIMING_SCRIPTS_CPUS=$(SIGNOFF_SIDE_CPUS) $$step || failed="$$failed; $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed$$failed"; exit 1; fi
