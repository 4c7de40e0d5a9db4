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

# Leaving test mode, on the top's netlist
SCAN_EXIT_WORK ?= $(or $(BUILD),build)/scan/exit
SCAN_EXIT_SEEDS ?= 1 2 3 4 5 6 7 8 9 10

.PHONY: scan-shift scan-shift-selftest scan-exit

scan-shift:
	tests/scan/run.sh $(SCAN_ARGS) $(SCAN_NETLIST)

scan-shift-selftest:
	SCAN_SELFTEST_WORK=$(or $(BUILD),build)/scan/selftest tests/scan/selftest.sh $(SCAN_PARTITION_NETLIST)

scan-exit:
	tests/scan/exit.sh --work $(SCAN_EXIT_WORK) --seeds "$(SCAN_EXIT_SEEDS)" $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST)
