# Layout targets that sign-off does not measure

CHECKS_WORK ?= $(BUILD)/checks
CHECKS_THREADS ?= 2
CHECKS_OPENROAD = openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit
CHECKS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
CHECKS_TOP_RESULTS ?= $(BUILD)/orfs/exedra_lsh/results/ihp-sg13g2/exedra_lsh/base
PYTHON_EXE ?= python3

.PHONY: checks-selftest checks-selftest-layout check-topmetal2 check-antenna check-channels check-clock-slew

# Test every check on small cases of its own, with no flow results
checks-selftest:
	CHECKS_WORK=$(CHECKS_WORK) CHECKS_THREADS=$(CHECKS_THREADS) PYTHON_EXE=$(PYTHON_EXE) \
	  tests/checks/run.sh synthetic

# Test the channel and clock-slew checks on the flow's results and on altered copies
checks-selftest-layout: $(LSH_TABLE_MEMORY_LIBS)
	CHECKS_WORK=$(CHECKS_WORK) CHECKS_THREADS=$(CHECKS_THREADS) PYTHON_EXE=$(PYTHON_EXE) \
	  CHECKS_TOP_DATABASE=$(CHANNELS_DATABASE) \
	  CHECKS_PARTITION_DATABASE=$(LSH_TABLE_ECO_RESULTS)/6_final.odb \
	  CHECKS_PARTITION_SPEF=$(LSH_TABLE_ECO_RESULTS)/6_final.spef \
	  CHECKS_PARTITION_LIBS="$(LSH_TABLE_CORNER_LIBS_slow)" \
	  tests/checks/run.sh layout

# Check the spacing of wide TopMetal2 lines on the top's layout
TOPMETAL2_GDS ?= $(CHECKS_TOP_RESULTS)/6_final.gds
TOPMETAL2_TOP ?= exedra_lsh

check-topmetal2:
	$(PYTHON_EXE) scripts/check_topmetal2_spacing.py --top $(TOPMETAL2_TOP) $(TOPMETAL2_GDS)

# Check antenna ratios with a driver or diode counted only from the layer that joins it
# The whole top takes over half an hour, so the time-out is four hours.
ANTENNA_GDS ?= $(CHECKS_TOP_RESULTS)/6_final.gds
ANTENNA_TOP ?= exedra_lsh
ANTENNA_THREADS ?= 3
ANTENNA_TIMEOUT ?= 14400

check-antenna:
	$(PYTHON_EXE) scripts/check_antenna_strict.py --timeout $(ANTENNA_TIMEOUT) \
	  $(ANTENNA_GDS) $(ANTENNA_TOP) $(CHECKS_WORK)/antenna_$(ANTENNA_TOP) $(ANTENNA_THREADS)

# Check the plain channels between the partitions on the placed top
CHANNELS_DATABASE ?= $(CHECKS_TOP_RESULTS)/3_place.odb

check-channels:
	CHANNELS_DATABASE=$(CHANNELS_DATABASE) $(CHECKS_OPENROAD) scripts/check_channels.tcl

# Check clock-path slew at every corner and mode, one session each
# Give CLOCK_SLEW_SPEF= to estimate the wires of a database that is not routed yet.
CLOCK_SLEW_LEVEL ?= lsh_table
CLOCK_SLEW_DATABASE ?= $(if $(filter lsh_table,$(CLOCK_SLEW_LEVEL)),$(LSH_TABLE_ECO_RESULTS),$(CHECKS_TOP_RESULTS))/6_final.odb
CLOCK_SLEW_SPEF ?= $(CLOCK_SLEW_DATABASE:.odb=.spef)
CLOCK_SLEW_SDC ?= constraints/$(CLOCK_SLEW_LEVEL).sdc
CLOCK_SLEW_CORNERS ?= slow typ fast
CLOCK_SLEW_MODES ?= func shift
CLOCK_SLEW_LIMIT ?=
clock_slew_libs = $(LSH_TABLE_CORNER_LIBS_$(1)) \
  $(if $(filter exedra_lsh,$(CLOCK_SLEW_LEVEL)),$(LSH_TABLE_ECO_RESULTS)/lsh_table_$(1).lib)

# The partition's SDC leaves out its clock driver when LSH_TABLE_VIEWS is set, so it is unset.
check-clock-slew: $(LSH_TABLE_MEMORY_LIBS)
	@status=0; \
	$(foreach corner,$(CLOCK_SLEW_CORNERS),$(foreach mode,$(CLOCK_SLEW_MODES), \
	env -u LSH_TABLE_VIEWS PLATFORM_DIR=$(CHECKS_PLATFORM) CLOCK_SLEW_DATABASE=$(CLOCK_SLEW_DATABASE) \
	  CLOCK_SLEW_SPEF=$(CLOCK_SLEW_SPEF) CLOCK_SLEW_SDC="$(CLOCK_SLEW_SDC)" CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
	  CLOCK_SLEW_CORNER=$(corner) SIGNOFF_MODE=$(mode) CLOCK_SLEW_LIBS="$(strip $(call clock_slew_libs,$(corner)))" \
	  $(CHECKS_OPENROAD) scripts/check_clock_slew.tcl || status=1;)) \
	exit $$status
