# Top-level flow settings

EXEDRA_LSH_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT := $(abspath $(EXEDRA_LSH_FLOW)/../..)

# Design
export DESIGN_NAME = exedra_lsh
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/exedra_lsh.sdc
export EXEDRA_LSH_SDC = $(SDC_FILE)

# Partition and store views
# The level's make file names the partition's abstract and the store macro's Liberty, which needs
# a corrected copy for the resizer.
export LSH_TABLE_LEF = $(LSH_TABLE_VIEWS)/lsh_table.lef
export LSH_TABLE_SLOW_LIB = $(LSH_TABLE_VIEWS)/lsh_table_slow.lib
export LSH_TABLE_FAST_LIB = $(LSH_TABLE_VIEWS)/lsh_table_fast.lib
export LSH_TABLE_GDS = $(LSH_TABLE_VIEWS)/6_final.gds
STORE_MACRO = RM_IHPSG13_1P_512x64_c2_bm_bist

# Corners
# Synthesis maps against the slow corner and reads the partition from its RTL as a black box, so
# only the placement stages need the partition's views.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(STORE_SLOW_LIB) \
  $(LSH_TABLE_SLOW_LIB)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(STORE_FAST_LIB) \
  $(LSH_TABLE_FAST_LIB)
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(STORE_SLOW_LIB)

# Macro views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(STORE_MACRO).lef $(LSH_TABLE_LEF)
export ADDITIONAL_LIBS = $(STORE_SLOW_LIB)
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(STORE_MACRO).gds $(LSH_TABLE_GDS)

# Synthesis
# The partition is read as a black box, so the top's netlist holds its four instances as macros.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = lsh_table
export SYNTH_CANONICALIZE_TCL = $(EXEDRA_LSH_FLOW)/synth_canonicalize.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export REMOVE_ABC_BUFFERS = 1

# Floorplan
export PRE_FLOORPLAN_TCL = $(EXEDRA_LSH_FLOW)/scan_replace.tcl
# The floorplan script sets the die from the partition's size, so the utilization given here only
# satisfies the flow's need for a starting outline.
export CORE_UTILIZATION = 10
export CORE_MARGIN = 17.5
export FOOTPRINT_TCL = $(EXEDRA_LSH_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(EXEDRA_LSH_FLOW)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/lsh_table/tracks.tcl
export FASTROUTE_TCL = $(EXEDRA_LSH_FLOW)/route_layers.tcl
export CENTRAL_BAND_HEIGHT = 320
export WEST_STRIP_WIDTH = 120
export PARTITION_CHANNEL_WIDTH = 40
export STORE_STRIP_WIDTH = 200
export STORE_PAIR_CHANNEL = 100
export MACRO_HALO = 20
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export TAPCELL_TCL = $(EXEDRA_LSH_FLOW)/rows.tcl

# Power grid
export PDN_TCL = $(EXEDRA_LSH_FLOW)/power_grid.tcl

# Repair margins
# Long nets leave the repair of placement and global route with margin, so that extraction finds
# them inside the limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Wire parasitics for every stage's estimates
export LAYER_PARASITICS_FILE = $(EXEDRA_LSH_FLOW)/layer_rc.tcl

# Placement
# Routability-driven placement is off because its estimate counts every net that spans a
# partition as demand on the partition's blocked layers, and so inflates cells everywhere.
# Congestion is judged at global routing instead.
# Timing-driven placement is off as well, because its buffering stops with RSZ-2008 ("wire step
# options empty") on this design.
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
# The pins are placed with the floorplan, so the flow skips its placement without pins, and the
# scan chains are stitched after global placement instead.
export POST_GLOBAL_PLACE_TCL = $(EXEDRA_LSH_FLOW)/scan_chains.tcl
export PRE_DETAIL_PLACE_TCL = $(EXEDRA_LSH_FLOW)/clear_macros.tcl

# Clock tree
# The trunk is built by script ahead of the tree, which then builds only the leaf trees below its
# taps.
export PRE_CTS_TCL = $(EXEDRA_LSH_FLOW)/clock_trunk.tcl
# The arguments repeat the cluster size of 8, which IHP's fanout limit of 8 needs, and the buffer
# distance.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(EXEDRA_LSH_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(EXEDRA_LSH_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(EXEDRA_LSH_FLOW)/post_global_route.tcl
# After the router's antenna rounds, and in the final stage's repair, a net within 10% of an
# antenna limit is repaired too, since the strict rule deck reads some nets higher than the router.
export ANTENNA_RATIO_MARGIN = 10
export POST_DETAIL_ROUTE_TCL = $(EXEDRA_LSH_FLOW)/antenna_margin.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Reports
export SKIP_REPORT_METRICS = 1
