# Hand-off views

# When neither level's results are given, both are this checkout's own and are rebuilt first.
# Given results are read as they stand.
HANDOFF := $(BUILD)/handoff
HANDOFF_PARTITION ?= $(LSH_TABLE_ECO_RESULTS)
HANDOFF_TOP ?= $(EXEDRA_LSH_RESULTS)
HANDOFF_REBUILD := $(if $(and $(filter $(LSH_TABLE_ECO_RESULTS),$(HANDOFF_PARTITION)),$(filter $(EXEDRA_LSH_RESULTS),$(HANDOFF_TOP))),yes)
HANDOFF_CPUS ?= 0-7
HANDOFF_OPENROAD = taskset -c $(HANDOFF_CPUS) openroad -no_init -no_splash -threads $(NUM_CORES)
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift

HANDOFF_PARTITION_VIEWS := $(addprefix lsh_table/, lsh_table.gds lsh_table.lef lsh_table.v \
  $(foreach corner,$(HANDOFF_CORNERS),lsh_table_$(corner).lib lsh_table_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),lsh_table_$(mode).sdc))
HANDOFF_TOP_VIEWS := $(addprefix exedra_lsh/, exedra_lsh.gds exedra_lsh_top.gds exedra_lsh.lef exedra_lsh.v \
  $(foreach corner,$(HANDOFF_CORNERS),exedra_lsh_$(corner).lib exedra_lsh_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),exedra_lsh_$(mode).sdc) clock_latency.txt)

.PHONY: handoff handoff-levels handoff-partition handoff-top handoff-top-views handoff-constraints \
  handoff-readback pin-plan pin-plan-check

# Every view of both levels, their checks and the manifest, written afresh
handoff: handoff-levels
	rm -rf $(HANDOFF)
	$(MAKE) handoff-partition
	$(MAKE) handoff-top
	$(MAKE) handoff-top-views
	$(MAKE) handoff-constraints
	$(MAKE) handoff-readback
	$(MAKE) pin-plan-check
	scripts/handoff_manifest.sh $(HANDOFF) --run=$(HANDOFF_PARTITION) $(HANDOFF_PARTITION_VIEWS) \
	  --run=$(HANDOFF_TOP) $(HANDOFF_TOP_VIEWS)

# Rebuild this checkout's routed partition, with its repair and views, and then the routed top
handoff-levels:
ifeq ($(HANDOFF_REBUILD),yes)
	$(MAKE) lsh_table-eco
	$(MAKE) exedra_lsh-final
else
	@echo "handoff: reading $(HANDOFF_PARTITION) and $(HANDOFF_TOP) as they stand"
endif

# The kit's extraction rules are nominal. The slow and fast SPEF scale their capacitance by 1.12
# and 0.88, the factors that sign-off applies, through the file's capacitance unit.
HANDOFF_SCALE_slow := 1.12
HANDOFF_SCALE_typ := 1
HANDOFF_SCALE_fast := 0.88

# Copy the partition's layout and views, write its netlist and scale its parasitics per corner
handoff-partition:
	@mkdir -p $(HANDOFF)/lsh_table
	cp $(HANDOFF_PARTITION)/6_final.gds $(HANDOFF)/lsh_table/lsh_table.gds
	HANDOFF_DATABASE=$(HANDOFF_PARTITION)/6_final.odb HANDOFF_OUTPUT=$(HANDOFF)/lsh_table/lsh_table.v \
	  $(HANDOFF_OPENROAD) -exit scripts/handoff_netlist.tcl
	cp $(HANDOFF_PARTITION)/lsh_table.lef $(addprefix $(HANDOFF_PARTITION)/lsh_table_,$(addsuffix .lib,$(HANDOFF_CORNERS))) \
	  $(HANDOFF)/lsh_table/
	$(foreach corner,$(HANDOFF_CORNERS),sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(HANDOFF_SCALE_$(corner)) PF/' \
	  $(HANDOFF_PARTITION)/6_final.spef > $(HANDOFF)/lsh_table/lsh_table_$(corner).spef && \
	  grep -q '^\*C_UNIT $(HANDOFF_SCALE_$(corner)) PF$$' $(HANDOFF)/lsh_table/lsh_table_$(corner).spef &&) true

# Copy the top's layout, write its netlist and its own GDS, and check the assembled GDS
# The top's own GDS keeps the partitions and the store macros as empty cells of their names.
HANDOFF_STORE := RM_IHPSG13_1P_512x64_c2_bm_bist

handoff-top:
	@mkdir -p $(HANDOFF)/exedra_lsh
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF)/exedra_lsh/exedra_lsh.gds
	HANDOFF_DATABASE=$(HANDOFF_TOP)/6_final.odb HANDOFF_OUTPUT=$(HANDOFF)/exedra_lsh/exedra_lsh.v \
	  $(HANDOFF_OPENROAD) -exit scripts/handoff_netlist.tcl
	$(foreach corner,$(HANDOFF_CORNERS),sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(HANDOFF_SCALE_$(corner)) PF/' \
	  $(HANDOFF_TOP)/6_final.spef > $(HANDOFF)/exedra_lsh/exedra_lsh_$(corner).spef && \
	  grep -q '^\*C_UNIT $(HANDOFF_SCALE_$(corner)) PF$$' $(HANDOFF)/exedra_lsh/exedra_lsh_$(corner).spef &&) true
	$(PYTHON_EXE) scripts/top_gds.py $(HANDOFF_TOP)/6_final.gds $(HANDOFF)/exedra_lsh/exedra_lsh_top.gds \
	  lsh_table $(HANDOFF_STORE)
	$(PYTHON_EXE) scripts/check_assembled_gds.py $(HANDOFF_TOP)/6_final.gds $(HANDOFF_PARTITION)/6_final.gds

# Write the top's timing views and abstract, one corner a session
# With several corners loaded, every view would get the slow corner's clock-to-output.
handoff_top_libs = $(LSH_TABLE_CORNER_LIBS_$(1)) $(HANDOFF_PARTITION)/lsh_table_$(1).lib

handoff-top-views: $(LSH_TABLE_MEMORY_LIBS)
	@mkdir -p $(HANDOFF)/exedra_lsh $(HANDOFF)/logs
	$(foreach corner,$(HANDOFF_CORNERS),EXEDRA_LSH_RESULTS=$(HANDOFF_TOP) EXEDRA_LSH_CORNER=$(corner) \
	  EXEDRA_LSH_VIEW_FOLDER=$(HANDOFF)/exedra_lsh EXEDRA_LSH_SPEF=$(HANDOFF)/exedra_lsh/exedra_lsh_$(corner).spef \
	  EXEDRA_LSH_SDC=$(PROJECT_ROOT)/constraints/exedra_lsh.sdc \
	  EXEDRA_LSH_LIBS="$(strip $(call handoff_top_libs,$(corner)))" \
	  $(HANDOFF_OPENROAD) -exit -log $(HANDOFF)/logs/exedra_lsh_views_$(corner).log \
	  $(PROJECT_ROOT)/flow/exedra_lsh/views.tcl &&) true
	grep -h "mean arrival at the port registers" $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/logs/exedra_lsh_views_$(corner).log) \
	  | sed 's/^views: //' > $(HANDOFF)/exedra_lsh/clock_latency.txt
	test $$(wc -l < $(HANDOFF)/exedra_lsh/clock_latency.txt) -eq 6

# Write each level's constraints in every mode, from its own SDC at the slow corner
# The partition's SDC leaves out its clock driver when LSH_TABLE_VIEWS is set, so it is unset.
handoff-constraints: $(LSH_TABLE_MEMORY_LIBS)
	@mkdir -p $(HANDOFF)/lsh_table $(HANDOFF)/exedra_lsh
	$(foreach mode,$(HANDOFF_MODES),env -u LSH_TABLE_VIEWS SIGNOFF_MODE=$(mode) \
	  HANDOFF_LIBS="$(LSH_TABLE_CORNER_LIBS_slow)" HANDOFF_DATABASE=$(HANDOFF_PARTITION)/6_final.odb \
	  HANDOFF_SPEF=$(HANDOFF)/lsh_table/lsh_table_slow.spef HANDOFF_SDC=$(PROJECT_ROOT)/constraints/lsh_table.sdc \
	  HANDOFF_OUTPUT=$(HANDOFF)/lsh_table/lsh_table_$(mode).sdc \
	  $(HANDOFF_OPENROAD) -exit $(PROJECT_ROOT)/scripts/handoff_sdc.tcl &&) true
	$(foreach mode,$(HANDOFF_MODES),SIGNOFF_MODE=$(mode) \
	  HANDOFF_LIBS="$(strip $(call handoff_top_libs,slow))" HANDOFF_DATABASE=$(HANDOFF_TOP)/6_final.odb \
	  HANDOFF_SPEF=$(HANDOFF)/exedra_lsh/exedra_lsh_slow.spef HANDOFF_SDC=$(PROJECT_ROOT)/constraints/exedra_lsh.sdc \
	  HANDOFF_OUTPUT=$(HANDOFF)/exedra_lsh/exedra_lsh_$(mode).sdc \
	  $(HANDOFF_OPENROAD) -exit $(PROJECT_ROOT)/scripts/handoff_sdc.tcl &&) true

# Read each level back from its netlist, Liberty, SPEF and SDC at the slow corner, in every mode
# The check fails on a name that one view gives and another lacks.
HANDOFF_STA = taskset -c $(HANDOFF_CPUS) sta -no_init -no_splash -threads $(NUM_CORES) -exit

handoff-readback: $(LSH_TABLE_MEMORY_LIBS)
	$(foreach mode,$(HANDOFF_MODES),HANDOFF_MODE=$(mode) HANDOFF_DESIGN=lsh_table \
	  HANDOFF_LIBS="$(LSH_TABLE_CORNER_LIBS_slow)" HANDOFF_NETLIST=$(HANDOFF)/lsh_table/lsh_table.v \
	  HANDOFF_SPEF=$(HANDOFF)/lsh_table/lsh_table_slow.spef HANDOFF_SDC=$(HANDOFF)/lsh_table/lsh_table_$(mode).sdc \
	  $(HANDOFF_STA) scripts/handoff_readback.tcl &&) true
	$(foreach mode,$(HANDOFF_MODES),HANDOFF_MODE=$(mode) HANDOFF_DESIGN=exedra_lsh \
	  HANDOFF_LIBS="$(LSH_TABLE_CORNER_LIBS_slow) $(HANDOFF)/lsh_table/lsh_table_slow.lib" \
	  HANDOFF_NETLIST=$(HANDOFF)/exedra_lsh/exedra_lsh.v HANDOFF_SPEF=$(HANDOFF)/exedra_lsh/exedra_lsh_slow.spef \
	  HANDOFF_SDC=$(HANDOFF)/exedra_lsh/exedra_lsh_$(mode).sdc $(HANDOFF_STA) scripts/handoff_readback.tcl &&) true

# Pin plan of both levels, generated from their routed layouts
PIN_PLAN_PARTITION ?= $(HANDOFF_PARTITION)/6_final.odb
PIN_PLAN_TOP ?= $(HANDOFF_TOP)/6_final.odb

pin-plan:
	PIN_PLAN_PARTITION=$(PIN_PLAN_PARTITION) PIN_PLAN_TOP=$(PIN_PLAN_TOP) PIN_PLAN_OUTPUT=$(PROJECT_ROOT)/doc/pin_plan.rst \
	  $(HANDOFF_OPENROAD) -exit scripts/pin_plan.tcl

# Fail when the committed pin plan differs from a fresh one
pin-plan-check:
	@mkdir -p $(HANDOFF)
	PIN_PLAN_PARTITION=$(PIN_PLAN_PARTITION) PIN_PLAN_TOP=$(PIN_PLAN_TOP) PIN_PLAN_OUTPUT=$(HANDOFF)/pin_plan.rst \
	  $(HANDOFF_OPENROAD) -exit scripts/pin_plan.tcl
	@diff -u doc/pin_plan.rst $(HANDOFF)/pin_plan.rst \
	  && echo "pin_plan: doc/pin_plan.rst matches the routed layouts" \
	  || { echo "pin_plan: FAIL doc/pin_plan.rst differs from the routed layouts (make pin-plan)"; exit 1; }
