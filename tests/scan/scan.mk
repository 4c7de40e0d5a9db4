# Scan shift simulation

SCAN_LEVEL ?= lsh_table
SCAN_PARTITION_NETLIST := $(or $(BUILD),build)/orfs/lsh_table/results/ihp-sg13g2/lsh_table/eco/6_final.v
SCAN_TOP_NETLIST := $(or $(BUILD),build)/orfs/exedra_lsh/results/ihp-sg13g2/exedra_lsh/base/6_final.v

# The top's netlist needs the partition's beside it
SCAN_NETLIST ?= $(if $(filter exedra_lsh,$(SCAN_LEVEL)),$(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST),$(SCAN_PARTITION_NETLIST))

# Logs of the flow's scan stitching, the level's own by default
SCAN_LOG ?=
SCAN_PARTITION_LOG ?=
SCAN_WORK ?= $(or $(BUILD),build)/scan/$(SCAN_LEVEL)
SCAN_ARGS = --level $(SCAN_LEVEL) --work $(SCAN_WORK) \
  $(foreach log,$(SCAN_LOG),--log $(log)) $(foreach log,$(SCAN_PARTITION_LOG),--partition-log $(log))

.PHONY: scan-shift scan-shift-selftest

scan-shift:
	tests/scan/run.sh $(SCAN_ARGS) $(SCAN_NETLIST)

scan-shift-selftest:
	SCAN_SELFTEST_WORK=$(or $(BUILD),build)/scan/selftest tests/scan/selftest.sh $(SCAN_PARTITION_NETLIST)
