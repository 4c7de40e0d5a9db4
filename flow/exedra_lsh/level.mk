# Top level

EXEDRA_LSH_HOOKS := $(addprefix flow/exedra_lsh/, scan_replace.tcl floorplan.tcl pins.tcl rows.tcl \
  power_grid.tcl route_layers.tcl clear_macros.tcl scan_chains.tcl clock_trunk.tcl post_cts.tcl \
  clock_balance.tcl partition_view.tcl pre_global_route.tcl layer_rc.tcl) \
  flow/block_diodes.tcl flow/connections.tcl flow/lsh_table/tracks.tcl flow/lsh_table/supplies.tcl
EXEDRA_LSH_ROUTE_HOOKS := flow/exedra_lsh/post_global_route.tcl flow/exedra_lsh/antenna_margin.tcl
EXEDRA_LSH_FINAL_HOOKS := flow/exedra_lsh/final.tcl flow/exedra_lsh/hold_eco.tcl flow/exedra_lsh/hold_view.tcl \
  flow/exedra_lsh/net_names.tcl \
  flow/eco_steps.tcl
EXEDRA_LSH_SOURCES := \
  $(wildcard rtl/*.sv) \
  constraints/exedra_lsh.sdc \
  flow/exedra_lsh/config.mk \
  flow/exedra_lsh/synth_canonicalize.tcl \
  $(EXEDRA_LSH_HOOKS) \
  $(EXEDRA_LSH_ROUTE_HOOKS) \
  $(EXEDRA_LSH_FINAL_HOOKS)

EXEDRA_LSH_CPUS ?= 0-7
EXEDRA_LSH_WORK := $(BUILD)/orfs/exedra_lsh
EXEDRA_LSH_COPY := $(EXEDRA_LSH_WORK)/source
EXEDRA_LSH_RESULTS := $(EXEDRA_LSH_WORK)/results/ihp-sg13g2/exedra_lsh/base

# Partition views from the partition's own flow, after its post-route repair
# Give another folder with the same file names to floorplan the top against a provisional abstract.
LSH_TABLE_VIEWS ?= $(BUILD)/orfs/lsh_table/results/ihp-sg13g2/lsh_table/eco

# The flow runs on a copy of its sources, as at the partition, so that a touched file does not
# restart a finished stage.
# The final stage's hook is named here rather than in the settings, so that it restarts only the
# final stage (see below).
# Detailed routing is most of the run and runs on more threads. Each count is fixed, since a stage's
# result can depend on its thread count.
EXEDRA_LSH_ROUTE_CPUS ?= 0-11
EXEDRA_LSH_ROUTE_CORES ?= 12
EXEDRA_LSH_FLOW_ON = cd $(EXEDRA_LSH_WORK) && taskset -c $(1) $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(EXEDRA_LSH_COPY)/flow/exedra_lsh/config.mk \
  WORK_HOME=$(EXEDRA_LSH_WORK) \
  NUM_CORES=$(2) \
  LSH_TABLE_VIEWS=$(abspath $(LSH_TABLE_VIEWS)) \
  STORE_SLOW_LIB=$(word 1,$(LSH_TABLE_MEMORY_LIBS)) \
  STORE_FAST_LIB=$(word 2,$(LSH_TABLE_MEMORY_LIBS)) \
  PRE_FINAL_REPORT_TCL=$(EXEDRA_LSH_COPY)/$(firstword $(EXEDRA_LSH_FINAL_HOOKS))
EXEDRA_LSH_FLOW = $(call EXEDRA_LSH_FLOW_ON,$(EXEDRA_LSH_CPUS),$(NUM_CORES))

.PHONY: exedra_lsh-sources exedra_lsh-netlist exedra_lsh-synth exedra_lsh-floorplan \
  exedra_lsh-global-place exedra_lsh-place exedra_lsh-cts exedra_lsh-grt exedra_lsh-route \
  exedra_lsh-final exedra_lsh-clean exedra_lsh-early exedra_lsh-timing exedra_lsh-image \
  exedra_lsh-check-scan exedra_lsh-top-gds

# A changed setting or partition abstract restarts the flow at synthesis, since the database keeps
# the abstract from then on, a changed hook restarts it at the floorplan, and a changed hook of the
# routing stages restarts it at global routing, and a changed hook of the final stage restarts that
# stage. Only the files' content counts, so a moved or copied work folder does not restart.
exedra_lsh-sources: $(LSH_TABLE_MEMORY_LIBS)
	@mkdir -p $(EXEDRA_LSH_COPY) $(EXEDRA_LSH_RESULTS)
	@for file in $(EXEDRA_LSH_SOURCES); do \
	  test -f $$file || { echo "exedra_lsh: missing $$file"; exit 1; }; \
	  cmp -s $$file $(EXEDRA_LSH_COPY)/$$file || install -D -m 644 $$file $(EXEDRA_LSH_COPY)/$$file; \
	done
	@for file in $(EXEDRA_LSH_COPY)/rtl/*.sv; do \
	  test -f rtl/$$(basename $$file) || { echo "exedra_lsh: removed $$file"; rm $$file; }; \
	done
	@cd $(EXEDRA_LSH_RESULTS) && cat $(EXEDRA_LSH_COPY)/flow/exedra_lsh/config.mk \
	  $(EXEDRA_LSH_COPY)/flow/exedra_lsh/synth_canonicalize.tcl \
	  $(wildcard $(abspath $(LSH_TABLE_VIEWS))/lsh_table.lef) | grep -v '^[[:space:]]*#' | sha1sum > settings.sha1.new
	@cd $(EXEDRA_LSH_RESULTS) && cat $(addprefix $(EXEDRA_LSH_COPY)/,$(EXEDRA_LSH_HOOKS)) | grep -v '^[[:space:]]*#' | sha1sum > hooks.sha1.new
	@cd $(EXEDRA_LSH_RESULTS) && cat $(addprefix $(EXEDRA_LSH_COPY)/,$(EXEDRA_LSH_ROUTE_HOOKS)) | grep -v '^[[:space:]]*#' | sha1sum > route_hooks.sha1.new
	@cd $(EXEDRA_LSH_RESULTS) && cat $(addprefix $(EXEDRA_LSH_COPY)/,$(EXEDRA_LSH_FINAL_HOOKS)) | grep -v '^[[:space:]]*#' | sha1sum > final_hooks.sha1.new
	@cd $(EXEDRA_LSH_RESULTS) && if ! cmp -s settings.sha1 settings.sha1.new; then \
	  echo "exedra_lsh: settings changed, flow restarts at synthesis"; rm -f [1-6]_*; \
	elif ! cmp -s hooks.sha1 hooks.sha1.new; then \
	  echo "exedra_lsh: hooks changed, flow restarts at the floorplan"; rm -f [2-6]_*; \
	elif ! cmp -s route_hooks.sha1 route_hooks.sha1.new; then \
	  echo "exedra_lsh: routing hooks changed, flow restarts at global routing"; rm -f [56]_*; \
	elif ! cmp -s final_hooks.sha1 final_hooks.sha1.new; then \
	  echo "exedra_lsh: final hooks changed, final stage restarts"; rm -f 6_final.* 6_1_merged.gds \
	    $(EXEDRA_LSH_WORK)/logs/ihp-sg13g2/exedra_lsh/base/6_report.*; \
	fi
	@cd $(EXEDRA_LSH_RESULTS) && mv settings.sha1.new settings.sha1 && mv hooks.sha1.new hooks.sha1 && \
	  mv route_hooks.sha1.new route_hooks.sha1 && mv final_hooks.sha1.new final_hooks.sha1

exedra_lsh-netlist: exedra_lsh-sources
	$(EXEDRA_LSH_FLOW) $(EXEDRA_LSH_RESULTS)/1_2_yosys.v

exedra_lsh-synth: exedra_lsh-sources
	$(EXEDRA_LSH_FLOW) synth

exedra_lsh-floorplan: exedra_lsh-sources
	$(EXEDRA_LSH_FLOW) floorplan

exedra_lsh-global-place: exedra_lsh-sources
	$(EXEDRA_LSH_FLOW) $(EXEDRA_LSH_RESULTS)/3_3_place_gp.odb

exedra_lsh-place: exedra_lsh-sources
	$(EXEDRA_LSH_FLOW) place

exedra_lsh-cts: exedra_lsh-sources
	$(EXEDRA_LSH_FLOW) cts

exedra_lsh-grt: exedra_lsh-sources
	$(EXEDRA_LSH_FLOW) grt

exedra_lsh-route: exedra_lsh-grt
	$(call EXEDRA_LSH_FLOW_ON,$(EXEDRA_LSH_ROUTE_CPUS),$(EXEDRA_LSH_ROUTE_CORES)) route

exedra_lsh-final: exedra_lsh-route
	$(EXEDRA_LSH_FLOW) finish

exedra_lsh-clean:
	rm -rf $(EXEDRA_LSH_WORK)

# Constraints on the synthesized netlist, since CI does not place the top
exedra_lsh-early: exedra_lsh-netlist
	signoff run signoff/exedra_lsh.toml --early $(EXEDRA_LSH_RESULTS)/1_2_yosys.v

# Timing and layout picture of a finished stage, 3_place by default
EXEDRA_LSH_STAGE ?= 3_place
EXEDRA_LSH_REPORT_ENV = TIMING_LEVEL=EXEDRA_LSH EXEDRA_LSH_RESULTS=$(EXEDRA_LSH_RESULTS) EXEDRA_LSH_STAGE=$(EXEDRA_LSH_STAGE) \
  EXEDRA_LSH_SDC=$(PROJECT_ROOT)/constraints/exedra_lsh.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
  EXEDRA_LSH_LAYER_RC=$(PROJECT_ROOT)/flow/exedra_lsh/layer_rc.tcl \
  EXEDRA_LSH_SLOW_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(word 1,$(LSH_TABLE_MEMORY_LIBS)) $(abspath $(LSH_TABLE_VIEWS))/lsh_table_slow.lib" \
  EXEDRA_LSH_FAST_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(word 2,$(LSH_TABLE_MEMORY_LIBS)) $(abspath $(LSH_TABLE_VIEWS))/lsh_table_fast.lib"
EXEDRA_LSH_OPENROAD = taskset -c $(EXEDRA_LSH_CPUS) openroad -no_init -no_splash -threads $(NUM_CORES) -exit

exedra_lsh-timing:
	cd $(EXEDRA_LSH_WORK) && $(EXEDRA_LSH_REPORT_ENV) \
	  $(EXEDRA_LSH_OPENROAD) $(PROJECT_ROOT)/flow/report_timing.tcl \
	  | tee $(EXEDRA_LSH_WORK)/timing_$(EXEDRA_LSH_STAGE).txt

# The picture needs the viewer's display controls, so OpenROAD runs with an offscreen window.
exedra_lsh-image:
	cd $(EXEDRA_LSH_WORK) && $(EXEDRA_LSH_REPORT_ENV) QT_QPA_PLATFORM=offscreen \
	  EXEDRA_LSH_IMAGE=$(EXEDRA_LSH_WORK)/exedra_lsh_$(EXEDRA_LSH_STAGE).png \
	  taskset -c $(EXEDRA_LSH_CPUS) openroad -gui -no_init -no_splash \
	  $(PROJECT_ROOT)/flow/exedra_lsh/save_image.tcl

# Scan chains of a finished stage
exedra_lsh-check-scan:
	EXEDRA_LSH_DATABASE=$(EXEDRA_LSH_RESULTS)/$(EXEDRA_LSH_STAGE).odb \
	  openroad -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/check_scan_chains.tcl

# The top's post-route repair is the final stage's hold repair (flow/exedra_lsh/hold_eco.tcl). The
# repair stage of the partition (flow/eco.tcl) ran on the top as a flow variant of its own until its
# rounds were found to route the clock again (run Top hold repair at the final stage).

# Top GDS with empty partition and store macro cells, beside the assembled GDS that the flow writes
exedra_lsh-top-gds: exedra_lsh-final
	$(PYTHON_EXE) scripts/top_gds.py $(EXEDRA_LSH_RESULTS)/6_final.gds $(EXEDRA_LSH_RESULTS)/exedra_lsh_top.gds \
	  lsh_table RM_IHPSG13_1P_512x64_c2_bm_bist
