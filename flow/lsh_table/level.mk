# Hash-table partition level

LSH_TABLE_HOOKS := $(addprefix flow/lsh_table/, tracks.tcl route_layers.tcl floorplan.tcl pins.tcl \
  power_grid.tcl macro_place.tcl scan_chains.tcl supplies.tcl post_cts.tcl pre_global_route.tcl) \
  flow/block_diodes.tcl flow/connections.tcl
LSH_TABLE_SOURCES := \
  $(addprefix rtl/, lsh_table.sv lsh_request_buffer.sv lsh_key_select.sv lsh_walker.sv \
    lsh_cand_output.sv sram_512x64.sv clock_gate.sv) \
  constraints/lsh_table.sdc \
  flow/lsh_table/config.mk \
  $(LSH_TABLE_HOOKS)

# Trial syntheses set QUERY_DEPTH through the flow and keep their own results
QUERY_DEPTH ?=
LSH_TABLE_CPUS ?= 0-7
LSH_TABLE_VARIANT := $(if $(QUERY_DEPTH),query_depth_$(QUERY_DEPTH),base)
LSH_TABLE_WORK := $(BUILD)/orfs/lsh_table
LSH_TABLE_COPY := $(LSH_TABLE_WORK)/source
LSH_TABLE_RESULTS := $(LSH_TABLE_WORK)/results/ihp-sg13g2/lsh_table/$(LSH_TABLE_VARIANT)
LSH_TABLE_REPORTS := $(LSH_TABLE_WORK)/reports/ihp-sg13g2/lsh_table/$(LSH_TABLE_VARIANT)
LSH_TABLE_LOGS := $(LSH_TABLE_WORK)/logs/ihp-sg13g2/lsh_table/$(LSH_TABLE_VARIANT)

# The flow runs on a copy of its sources in which a file is rewritten only when its content
# changed, so that a fresh checkout or a touched file does not restart a finished stage. It runs
# one step at a time, because the flow's make file loses stage files under -j.
LSH_TABLE_FLOW = cd $(LSH_TABLE_WORK) && taskset -c $(LSH_TABLE_CPUS) $(MAKE) -j1 --no-print-directory \
  -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LSH_TABLE_COPY)/flow/lsh_table/config.mk \
  WORK_HOME=$(LSH_TABLE_WORK) \
  FLOW_VARIANT=$(LSH_TABLE_VARIANT) \
  NUM_CORES=$(NUM_CORES) \
  $(if $(QUERY_DEPTH),VERILOG_TOP_PARAMS="QUERY_DEPTH $(QUERY_DEPTH)")

.PHONY: lsh_table-sources lsh_table-synth lsh_table-floorplan lsh_table-place lsh_table-cts \
  lsh_table-grt lsh_table-route lsh_table-final lsh_table-clean lsh_table-check-placed \
  lsh_table-check-floorplan lsh_table-early lsh_table-timing lsh_table-views lsh_table-trial-views

# Memory views for the flow
# The kit's memory Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is
# the picofarad, which stops the resizer (RSZ-0169). The copy states the intended 64 fF.
LSH_TABLE_MEMORY_LIBS := $(addprefix $(LSH_TABLE_WORK)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_, \
  slow_1p08V_125C.lib fast_1p32V_m55C.lib typ_1p20V_25C.lib)

LSH_TABLE_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
LSH_TABLE_CORNER_LIBS_slow := $(LSH_TABLE_CELLS)_slow_1p08V_125C.lib $(word 1,$(LSH_TABLE_MEMORY_LIBS))
LSH_TABLE_CORNER_LIBS_typ := $(LSH_TABLE_CELLS)_typ_1p20V_25C.lib $(word 3,$(LSH_TABLE_MEMORY_LIBS))
LSH_TABLE_CORNER_LIBS_fast := $(LSH_TABLE_CELLS)_fast_1p32V_m40C.lib $(word 2,$(LSH_TABLE_MEMORY_LIBS))

$(LSH_TABLE_WORK)/lib/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	@mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $< > $@.tmp
	grep -q 'max_capacitance : 0.064' $@.tmp
	mv $@.tmp $@

# A changed setting restarts the flow at synthesis, and a changed hook at the floorplan, since the
# flow itself follows only the sources' dates.
lsh_table-sources: $(LSH_TABLE_MEMORY_LIBS)
	@mkdir -p $(LSH_TABLE_COPY) $(LSH_TABLE_RESULTS)
	@for file in $(LSH_TABLE_SOURCES); do \
	  test -f $$file || { echo "lsh_table: missing $$file"; exit 1; }; \
	  cmp -s $$file $(LSH_TABLE_COPY)/$$file || install -D -m 644 $$file $(LSH_TABLE_COPY)/$$file; \
	done
	@cd $(LSH_TABLE_RESULTS) && cat $(LSH_TABLE_COPY)/flow/lsh_table/config.mk | grep -v '^[[:space:]]*#' | sha1sum > settings.sha1.new
	@cd $(LSH_TABLE_RESULTS) && cat $(addprefix $(LSH_TABLE_COPY)/,$(LSH_TABLE_HOOKS)) | grep -v '^[[:space:]]*#' | sha1sum > hooks.sha1.new
	@cd $(LSH_TABLE_RESULTS) && if ! cmp -s settings.sha1 settings.sha1.new; then \
	  echo "lsh_table: settings changed, flow restarts at synthesis"; rm -f [1-6]_*; \
	elif ! cmp -s hooks.sha1 hooks.sha1.new; then \
	  echo "lsh_table: hooks changed, flow restarts at the floorplan"; rm -f [2-6]_*; \
	fi
	@cd $(LSH_TABLE_RESULTS) && mv settings.sha1.new settings.sha1 && mv hooks.sha1.new hooks.sha1

lsh_table-synth: lsh_table-sources
	$(LSH_TABLE_FLOW) synth

lsh_table-floorplan: lsh_table-sources
	$(LSH_TABLE_FLOW) floorplan

lsh_table-global-place: lsh_table-sources
	$(LSH_TABLE_FLOW) $(LSH_TABLE_RESULTS)/3_3_place_gp.odb

lsh_table-place: lsh_table-sources
	$(LSH_TABLE_FLOW) place

lsh_table-cts: lsh_table-sources
	$(LSH_TABLE_FLOW) cts

lsh_table-grt: lsh_table-sources
	$(LSH_TABLE_FLOW) grt

lsh_table-route: lsh_table-grt
	$(LSH_TABLE_FLOW) route

lsh_table-final: lsh_table-route
	$(LSH_TABLE_FLOW) finish

lsh_table-clean:
	rm -rf $(LSH_TABLE_WORK)

# Checks on the placed partition, in every mode
LSH_TABLE_CHECK = cd $(LSH_TABLE_WORK) && LSH_TABLE_RESULTS=$(LSH_TABLE_RESULTS) LSH_TABLE_LOGS=$(LSH_TABLE_LOGS) \
  LSH_TABLE_REPORTS=$(LSH_TABLE_REPORTS) LSH_TABLE_CONFIG=$(PROJECT_ROOT)/flow/lsh_table/config.mk \
  LSH_TABLE_SDC=$(PROJECT_ROOT)/constraints/lsh_table.sdc \
  LSH_TABLE_SLOW_LIBS="$(LSH_TABLE_CORNER_LIBS_slow)" LSH_TABLE_FAST_LIBS="$(LSH_TABLE_CORNER_LIBS_fast)"
LSH_TABLE_CHECKED ?= 3_place.odb

lsh_table-check-placed: lsh_table-place
	for mode in flow func shift; do \
	  $(LSH_TABLE_CHECK) LSH_TABLE_DATABASE=$(LSH_TABLE_CHECKED) SIGNOFF_MODE=$$mode \
	    openroad -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/check_placed.tcl || exit 1; \
	done

lsh_table-check-floorplan: lsh_table-place
	$(LSH_TABLE_CHECK) LSH_TABLE_DATABASE=$(LSH_TABLE_CHECKED) \
	  openroad -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl

# Timing of a finished stage, 3_place by default
LSH_TABLE_STAGE ?= 3_place
lsh_table-timing:
	$(LSH_TABLE_CHECK) TIMING_LEVEL=LSH_TABLE LSH_TABLE_STAGE=$(LSH_TABLE_STAGE) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  taskset -c $(LSH_TABLE_CPUS) openroad -no_init -no_splash -threads $(NUM_CORES) -exit \
	  $(PROJECT_ROOT)/flow/report_timing.tcl | tee $(LSH_TABLE_REPORTS)/timing_$(LSH_TABLE_STAGE).txt

# Timing views and abstract of the routed partition, one corner a session
# With several corners loaded, every view would get the slow corner's clock-to-output.
lsh_table-views: lsh_table-final
	$(foreach corner,slow typ fast,$(LSH_TABLE_CHECK) LSH_TABLE_CORNER=$(corner) LSH_TABLE_VIEWS=1 \
	  LSH_TABLE_LIBS="$(LSH_TABLE_CORNER_LIBS_$(corner))" \
	  openroad -no_init -no_splash -exit $(PROJECT_ROOT)/flow/lsh_table/views.tcl &&) true

# Trial views from the globally routed partition, for the top's placement before the partition is routed
LSH_TABLE_TRIAL_VIEWS := $(LSH_TABLE_WORK)/trial_views
lsh_table-trial-views: lsh_table-grt
	$(foreach corner,slow typ fast,$(LSH_TABLE_CHECK) LSH_TABLE_CORNER=$(corner) LSH_TABLE_VIEWS=1 \
	  LSH_TABLE_VIEW_STAGE=5_1_grt LSH_TABLE_VIEW_FOLDER=$(LSH_TABLE_TRIAL_VIEWS) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 LSH_TABLE_LIBS="$(LSH_TABLE_CORNER_LIBS_$(corner))" \
	  openroad -no_init -no_splash -exit $(PROJECT_ROOT)/flow/lsh_table/views.tcl &&) true

lsh_table-early: lsh_table-place
	signoff run signoff/lsh_table.toml --early $(LSH_TABLE_RESULTS)/3_place.odb

# Post-route repair of the routed partition, as the flow variant eco
# The variant goes on through the flow's own final report and GDS, and gets its own views.
LSH_TABLE_ECO_RESULTS := $(LSH_TABLE_WORK)/results/ihp-sg13g2/lsh_table/eco
LSH_TABLE_ECO_ROUNDS ?= 3
LSH_TABLE_ECO_SETUP_MARGIN ?= 0.1
LSH_TABLE_ECO_HOLD_MARGIN ?= 0.05
LSH_TABLE_ECO_FLOW = cd $(LSH_TABLE_WORK) && taskset -c $(LSH_TABLE_CPUS) $(MAKE) -j1 --no-print-directory \
  -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LSH_TABLE_COPY)/flow/lsh_table/config.mk \
  WORK_HOME=$(LSH_TABLE_WORK) \
  FLOW_VARIANT=eco \
  NUM_CORES=$(NUM_CORES)

.PHONY: lsh_table-eco
# The stage runs afresh each time. Views that come out the same keep their earlier dates, since the
# top's flow restarts from synthesis when the abstract or a timing view is newer than its results.
LSH_TABLE_KEPT_VIEWS := lsh_table.lef lsh_table_slow.lib lsh_table_typ.lib lsh_table_fast.lib
LSH_TABLE_VIEW_STASH := $(LSH_TABLE_WORK)/view_stash
lsh_table-eco: lsh_table-final
	rm -rf $(LSH_TABLE_VIEW_STASH) && mkdir -p $(LSH_TABLE_VIEW_STASH)
	for view in $(LSH_TABLE_KEPT_VIEWS); do \
	  test ! -f $(LSH_TABLE_ECO_RESULTS)/$$view || cp -p $(LSH_TABLE_ECO_RESULTS)/$$view $(LSH_TABLE_VIEW_STASH)/; \
	done
	rm -rf $(foreach folder,results logs reports objects,$(LSH_TABLE_WORK)/$(folder)/ihp-sg13g2/lsh_table/eco)
	$(LSH_TABLE_ECO_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE=$(LSH_TABLE_RESULTS)/6_final.odb \
	  ECO_SDC=$(PROJECT_ROOT)/constraints/lsh_table.sdc \
	  ECO_SLOW_LIBS="$(LSH_TABLE_CORNER_LIBS_slow)" ECO_FAST_LIBS="$(LSH_TABLE_CORNER_LIBS_fast)" \
	  ECO_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules \
	  ECO_ROUNDS=$(LSH_TABLE_ECO_ROUNDS) \
	  ECO_SETUP_MARGIN=$(LSH_TABLE_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(LSH_TABLE_ECO_HOLD_MARGIN) \
	  ECO_CLOCK_HOOK=$(PROJECT_ROOT)/flow/lsh_table/eco_clock_passage.tcl
	$(LSH_TABLE_ECO_FLOW) do-6_report do-gds
	cp $(LSH_TABLE_RESULTS)/1_2_yosys.v $(LSH_TABLE_ECO_RESULTS)/1_2_yosys.v
	$(foreach corner,slow typ fast,cd $(LSH_TABLE_WORK) && LSH_TABLE_RESULTS=$(LSH_TABLE_ECO_RESULTS) \
	  LSH_TABLE_SDC=$(PROJECT_ROOT)/constraints/lsh_table.sdc LSH_TABLE_CORNER=$(corner) LSH_TABLE_VIEWS=1 \
	  LSH_TABLE_LIBS="$(LSH_TABLE_CORNER_LIBS_$(corner))" taskset -c $(LSH_TABLE_CPUS) \
	  openroad -no_init -no_splash -exit $(PROJECT_ROOT)/flow/lsh_table/views.tcl &&) true
	for view in $(LSH_TABLE_KEPT_VIEWS); do \
	  if cmp -s $(LSH_TABLE_VIEW_STASH)/$$view $(LSH_TABLE_ECO_RESULTS)/$$view; then \
	    touch -r $(LSH_TABLE_VIEW_STASH)/$$view $(LSH_TABLE_ECO_RESULTS)/$$view; \
	    echo "lsh_table: $$view unchanged, its date kept"; \
	  fi; \
	done
	rm -rf $(LSH_TABLE_VIEW_STASH)
