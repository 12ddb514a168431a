export DESIGN_NAME = corr_tile
export DESIGN_NICKNAME = corr_tile
export PLATFORM = ihp-sg13g2

# design
export VERILOG_FILES = $(shell $(PYTHON_EXE) flow/lib/design_files.py designs/corr_tile.json)
export SDC_FILE = flow/corr_tile/flow.sdc
export FLOW_SDC = $(SDC_FILE)

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SUM_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SUM_SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SUM_SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SUM_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SUM_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SUM_SRAM)_typ_1p20V_25C.lib

# timing is repaired at the slow and the fast corner; synthesis maps at the slow one
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_SCRIPT = flow/lib/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8547
export REMOVE_ABC_BUFFERS = 1
export SKIP_REPAIR_TIE_FANOUT = 1

# floorplan
# SRAMs (186,361 um2) and cells with scan flops (361,900 um2 at synthesis, NUM_CORR 40) fill 54% of the core
export DIE_AREA = 0 0 1129.92 914.76
export CORE_AREA = 4.80 3.78 1125.12 910.98
export MAKE_TRACKS = flow/lib/tracks.tcl
export FASTROUTE_TCL = flow/lib/layers.tcl
# layer and via RC of every stage, as sign-off extracts
export LAYER_PARASITICS_FILE = flow/lib/rc.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# the pin edge runs north-south, so pins sit on a horizontal layer; Metal5 carries the SRAM straps
export PIN_LAYER = Metal3
export POST_FLOORPLAN_TCL = flow/corr_tile/floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/corr_tile/macros.tcl
# room for the SRAM pins' escapes and for the straps' via stacks beside them
export MACRO_PLACE_HALO = 15 15
export TAPCELL_TCL = flow/lib/cut_rows.tcl
export PDN_TCL = flow/corr_tile/pdn.tcl

# placement
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = flow/corr_tile/scan.tcl
export POST_RESIZE_TCL = flow/corr_tile/resize.tcl
# SRAM pins take 0.6 ns of slew at the slow corner; one estimated below that read 0.62 ns once extracted
export SLEW_MARGIN = 20

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
# the stock flags with no dummy loads on the leaves: they added 500 cells and more skew
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -buf_list {$(CTS_BUF_LIST)} -dont_use_dummy_load
export PRE_CTS_TCL = flow/corr_tile/sram_clocks.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/corr_tile/clock.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# routing
export PRE_GLOBAL_ROUTE_TCL = flow/corr_tile/route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
