export DESIGN_NAME = callington_cov
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR
export WORK_HOME ?= $(PROJECT_DIR)/build/flow
export FLOW_VARIANT ?= base

# sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export FLOW_SDC_FILE = $(FLOW_DIR)/sdc/flow.sdc
export SDC_FILE = $(FLOW_SDC_FILE)
export SDC_DIR = $(FLOW_DIR)/sdc
export CORE_PERIOD ?= 7.23379

# libraries, slow and fast corners with the sram views in both
# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 in pF, a unit slip
# for 64 fF that stops the resizer (RSZ-0169). The flow reads copies with
# 0.064 pF, and the SDC sets the same limit on those pins for sign-off.
SRAM_MASTER = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_VIEWS = $(FLOW_HOME)/platforms/$(PLATFORM)/lib
SRAM_COPIES = $(WORK_HOME)/objects/sram_views
$(SRAM_COPIES)/%.lib: $(SRAM_VIEWS)/%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@
	grep -q 'max_capacitance  : 0.064' $@

export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_LIBS = $(SRAM_COPIES)/$(SRAM_MASTER)_slow_1p08V_125C.lib
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_COPIES)/$(SRAM_MASTER)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_COPIES)/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
                   $(PLATFORM_DIR)/gds/$(SRAM_MASTER).gds

# synthesis
# the area script maps for delay here and met timing where the speed script
# did not, so it is used with the abc buffers removed again at the floorplan
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 6944
export SYNTH_HIERARCHICAL = 0

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export MAKE_TRACKS = $(FLOW_DIR)/scripts/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/fastroute.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/rows.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
# frozen outline: the cell area of the frozen RTL at synthesis, in um2
export FLOORPLAN_CELL_AREA = 985461
export TARGET_UTILIZATION = 0.52
export TARGET_ASPECT = 2.0

# placement
export PLACE_DENSITY = 0.62
# Wirelength-driven placement spread the shared multiply-accumulate over
# 760 um and missed 0.9 ns after the tree (run6); timing-driven placement met
# setup there (run7).
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/global_place_post.tcl

# clock tree
# The fanout limit of 8 binds the tree too. CTS_ARGS replaces the separate
# settings, so they are all given here, without the non-default rule whose
# double spacing the global router had to strip again to relieve congestion.
# The tree builder gets three buffer sizes, the largest at the root and the
# smallest at the leaves, and adds no dummy loads. The post-tree hook then
# sizes every clock buffer by its load and balances the gated branches.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 200
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                  -buf_list {$(CTS_BUF_LIST)} -root_buf sg13g2_buf_16 \
                  -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load \
                  -apply_ndr none
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route_post.tcl
# The floorplan routes without overflow. The allowance keeps a small overflow
# left by a repair from stopping the incremental routes, and detailed
# routing reports whatever it cannot mend.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# Setup reads about 0.6 ns worse on global-route parasitics than after the
# tree and recovers once extracted, so the stock setup and hold repair at
# global route (over an hour in run7, through repeated incremental routes) is
# left out. The slew and capacitance repair that the routed parasitics call
# for runs in the post-route hook instead, within one incremental route.
export SKIP_INCREMENTAL_REPAIR = 1
# Antennas are repaired at the end of the post-route hook and again after
# detailed routing. Each round after detailed routing reruns the router, so
# two rounds are allowed there.
export SKIP_ANTENNA_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

export SKIP_REPORT_METRICS = 1
export OR_SEED = 1
