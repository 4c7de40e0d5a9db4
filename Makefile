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

# Placed partition, as CI runs it
ci-place: lsh_table-check-placed

# Source checks on both levels, mutants included
signoff-lock-design-bench:
	signoff run signoff/lsh_table.toml --only lock,design,bench,mutants --out build/signoff/lsh_table.function
	signoff run signoff/exedra_lsh.toml --only lock,design,bench,mutants --out build/signoff/exedra_lsh.function

# Protocol models, outside CI
model:
	scripts/run_models.sh

# Every check that runs on a landing
test: signoff-lock-design-bench latency ci-place lsh_table-check-floorplan lsh_table-early exedra_lsh-early

# Whole sign-off of both levels, from routed layouts
# The top is built only once the partition's views exist, since its flow reads them.
signoff: lsh_table-views
	$(MAKE) exedra_lsh-final
	signoff run signoff/lsh_table.toml
	signoff run signoff/exedra_lsh.toml
