# Clock tree figures, capture-mode hold and flat timing

TIMING_SCRIPTS_CPUS ?= 8-9
TIMING_SCRIPTS_WORK ?= $(BUILD)/timing_scripts
TIMING_SCRIPTS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TIMING_SCRIPTS_OPENROAD = taskset -c $(TIMING_SCRIPTS_CPUS) openroad -no_init -no_splash -threads 2 -exit
TIMING_SCRIPTS_STA = taskset -c $(TIMING_SCRIPTS_CPUS) sta -no_init -no_splash -threads 2 -exit

.PHONY: clock-tree-report capture-hold flat-timing timing-scripts-selftest

# Libraries of a design at a corner: standard cells and memories, then the partition's view at the top
timing_libs = $(LSH_TABLE_CORNER_LIBS_$(2)) \
  $(if $(filter exedra_lsh,$(1)),$(abspath $(LSH_TABLE_VIEWS))/lsh_table_$(2).lib)

# Run one session and keep its log. A session that prints no PASS has failed.
# Arguments: log name, command, verdict line. LSH_TABLE_VIEWS is taken out of the environment,
# because the partition's constraints leave out the clock driver when it is set.
timing_session = env -u LSH_TABLE_VIEWS $(2) 2>&1 | tee $(TIMING_SCRIPTS_WORK)/$(1).log; \
  grep -qx '$(strip $(3))' $(TIMING_SCRIPTS_WORK)/$(1).log || failed="$$failed $(1)";

# End a target with the sessions that failed
timing_verdict = if [ -n "$$failed" ]; then echo "$(1): FAIL in$$failed"; exit 1; fi; echo "$(1): PASS"

# Clock tree report
# Give a database after clock tree synthesis. Leave CLOCK_TREE_SPEF empty to estimate the wires
# from placement. For the top, set CLOCK_TREE_DESIGN = exedra_lsh.
CLOCK_TREE_DESIGN ?= lsh_table
CLOCK_TREE_DATABASE ?= $(LSH_TABLE_ECO_RESULTS)/6_final.odb
CLOCK_TREE_SPEF ?= $(LSH_TABLE_ECO_RESULTS)/6_final.spef
CLOCK_TREE_CORNERS ?= slow typ fast
CLOCK_TREE_MODES ?= func shift

clock-tree-report: $(LSH_TABLE_MEMORY_LIBS)
	@mkdir -p $(TIMING_SCRIPTS_WORK)
	@failed=""; \
	$(foreach corner,$(CLOCK_TREE_CORNERS),$(foreach mode,$(CLOCK_TREE_MODES), \
	  $(call timing_session,clock_tree_$(CLOCK_TREE_DESIGN)_$(corner)_$(mode), \
	    CLOCK_TREE_DATABASE=$(abspath $(CLOCK_TREE_DATABASE)) CLOCK_TREE_SPEF=$(abspath $(CLOCK_TREE_SPEF)) \
	    CLOCK_TREE_CORNER=$(corner) SIGNOFF_MODE=$(mode) \
	    CLOCK_TREE_SDC=$(PROJECT_ROOT)/constraints/$(CLOCK_TREE_DESIGN).sdc \
	    CLOCK_TREE_LIBS="$(call timing_libs,$(CLOCK_TREE_DESIGN),$(corner))" \
	    PLATFORM_DIR=$(TIMING_SCRIPTS_PLATFORM) \
	    $(TIMING_SCRIPTS_OPENROAD) $(PROJECT_ROOT)/scripts/clock_tree_report.tcl, \
	    CLOCK TREE PASS))) \
	$(call timing_verdict,clock-tree-report)

# Capture-mode hold of the top
# Leave CAPTURE_SPEF empty to estimate the wires from placement.
CAPTURE_DATABASE ?= $(EXEDRA_LSH_RESULTS)/3_place.odb
CAPTURE_SPEF ?=
CAPTURE_CORNERS ?= slow fast

capture-hold: $(LSH_TABLE_MEMORY_LIBS)
	@mkdir -p $(TIMING_SCRIPTS_WORK)
	@failed=""; \
	$(foreach corner,$(CAPTURE_CORNERS), \
	  $(call timing_session,capture_hold_$(corner), \
	    CAPTURE_DATABASE=$(abspath $(CAPTURE_DATABASE)) CAPTURE_SPEF=$(abspath $(CAPTURE_SPEF)) \
	    CAPTURE_CORNER=$(corner) CAPTURE_SDC=$(PROJECT_ROOT)/constraints/exedra_lsh.sdc \
	    CAPTURE_LIBS="$(call timing_libs,exedra_lsh,$(corner))" \
	    PLATFORM_DIR=$(TIMING_SCRIPTS_PLATFORM) \
	    $(TIMING_SCRIPTS_OPENROAD) $(PROJECT_ROOT)/scripts/capture_hold.tcl, \
	    CAPTURE HOLD PASS)) \
	$(call timing_verdict,capture-hold)

# Flat timing of both levels
# The netlists are written from the databases with their antenna diodes. Leave FLAT_TOP_SPEF empty
# to estimate the top's wires from its placement. For the partition alone, set FLAT_TOP = lsh_table,
# FLAT_TOP_DATABASE and FLAT_TOP_SPEF to its routed database and parasitics, and FLAT_PARTITION_DATABASE
# empty.
FLAT_TOP ?= exedra_lsh
FLAT_TOP_DATABASE ?= $(EXEDRA_LSH_RESULTS)/3_place.odb
FLAT_TOP_SPEF ?=
FLAT_PARTITION_DATABASE ?= $(LSH_TABLE_ECO_RESULTS)/6_final.odb
FLAT_PARTITION_SPEF ?= $(LSH_TABLE_ECO_RESULTS)/6_final.spef
FLAT_CORNERS ?= slow fast
FLAT_MODES ?= func shift
FLAT_WORK = $(TIMING_SCRIPTS_WORK)/flat_$(FLAT_TOP)

flat-timing: $(LSH_TABLE_MEMORY_LIBS)
	@mkdir -p $(FLAT_WORK)
	@TIMING_INPUT_DATABASE=$(abspath $(FLAT_TOP_DATABASE)) TIMING_INPUT_NETLIST=$(FLAT_WORK)/$(FLAT_TOP).v \
	  TIMING_INPUT_ESTIMATE=$(if $(FLAT_TOP_SPEF),,$(FLAT_WORK)/$(FLAT_TOP)_placement.spef) \
	  TIMING_INPUT_LIBS="$(call timing_libs,$(FLAT_TOP),slow)" PLATFORM_DIR=$(TIMING_SCRIPTS_PLATFORM) \
	  $(TIMING_SCRIPTS_OPENROAD) $(PROJECT_ROOT)/tests/timing_scripts/timing_inputs.tcl
	@$(if $(FLAT_PARTITION_DATABASE), \
	  TIMING_INPUT_DATABASE=$(abspath $(FLAT_PARTITION_DATABASE)) TIMING_INPUT_NETLIST=$(FLAT_WORK)/partition.v \
	  TIMING_INPUT_LIBS="$(call timing_libs,lsh_table,slow)" \
	  $(TIMING_SCRIPTS_OPENROAD) $(PROJECT_ROOT)/tests/timing_scripts/timing_inputs.tcl)
	@failed=""; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES), \
	  $(call timing_session,flat_$(FLAT_TOP)_$(corner)_$(mode), \
	    FLAT_TOP=$(FLAT_TOP) FLAT_CORNER=$(corner) SIGNOFF_MODE=$(mode) \
	    FLAT_TOP_NETLIST=$(FLAT_WORK)/$(FLAT_TOP).v \
	    FLAT_TOP_SPEF=$(if $(FLAT_TOP_SPEF),$(abspath $(FLAT_TOP_SPEF)),$(FLAT_WORK)/$(FLAT_TOP)_placement.spef) \
	    FLAT_TOP_PARASITICS=$(if $(FLAT_TOP_SPEF),extracted,placement-estimated) \
	    FLAT_PARTITION_NETLIST=$(if $(FLAT_PARTITION_DATABASE),$(FLAT_WORK)/partition.v) \
	    FLAT_PARTITION_SPEF=$(abspath $(FLAT_PARTITION_SPEF)) \
	    FLAT_SDC=$(PROJECT_ROOT)/constraints/$(FLAT_TOP).sdc \
	    FLAT_LIBS="$(LSH_TABLE_CORNER_LIBS_$(corner))" \
	    $(TIMING_SCRIPTS_STA) $(PROJECT_ROOT)/scripts/flat_timing.tcl, \
	    FLAT TIMING PASS))) \
	$(call timing_verdict,flat-timing)

# Each script on bad inputs, where it must fail with the expected message
timing-scripts-selftest: $(LSH_TABLE_MEMORY_LIBS)
	@SELFTEST_WORK=$(TIMING_SCRIPTS_WORK)/selftest SELFTEST_CPUS=$(TIMING_SCRIPTS_CPUS) \
	  PARTITION_RESULTS=$(abspath $(LSH_TABLE_ECO_RESULTS)) TOP_RESULTS=$(abspath $(EXEDRA_LSH_RESULTS)) \
	  PARTITION_VIEWS=$(abspath $(LSH_TABLE_VIEWS)) PLATFORM_DIR=$(TIMING_SCRIPTS_PLATFORM) \
	  SLOW_LIBS="$(LSH_TABLE_CORNER_LIBS_slow)" FAST_LIBS="$(LSH_TABLE_CORNER_LIBS_fast)" \
	  tests/timing_scripts/selftest.sh
