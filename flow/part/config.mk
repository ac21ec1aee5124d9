# -----------------------------------------------------------------------------
# config.mk : layout flow settings of the partition
# -----------------------------------------------------------------------------
BUILD    ?= build/hist_part
SRAM     := RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# -----------------------------------------------------------------------------
# Design and libraries
# -----------------------------------------------------------------------------
export PLATFORM              = ihp-sg13g2
export DESIGN_NAME           = hist_part
export DESIGN_NICKNAME       = hist_part
export SYNTH_NETLIST_FILES   = $(BUILD)/synth/hist_part.v
export SDC_FILE              = constraints/hist_part_func.sdc
export HIST_SDC              = $(SDC_FILE)

export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                               $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES        = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                               $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES             = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS       = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS       = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_GDS        = $(SRAM_DIR)/gds/$(SRAM).gds

export PLATFORM_TCL          = flow/scripts/platform.tcl
export LAYER_PARASITICS_FILE = flow/scripts/parasitics.tcl

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The outline is planned for 50% of placed cell area over the core less the
# SRAMs. Scan, placement, the tree and repair took the cell area from
# 772,476 um2 after synthesis to 854,347 um2 on the routed partition
# (run signoff_first), a growth of 1.106.
export PLAN_UTILISATION      = 0.50
export PLAN_GROWTH           = 1.106
-include $(BUILD)/floorplan/floorplan.mk
export PLAN_TCL              = $(BUILD)/floorplan/floorplan.tcl
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL         = flow/scripts/pins_part.tcl
export MACRO_PLACEMENT_TCL   = flow/scripts/macros.tcl
export TAPCELL_TCL           = flow/scripts/cut_rows.tcl
export MACRO_PLACE_HALO      = 0 0
export PDN_TCL               = flow/scripts/pdn_part.tcl
export MAKE_TRACKS           = flow/scripts/tracks.tcl
export FASTROUTE_TCL         = flow/scripts/fastroute.tcl
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = Metal5
export REMOVE_ABC_BUFFERS    = 1
export POST_FLOORPLAN_TCL    = flow/scripts/scan_swap.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# One site of padding on each side of a cell spreads the front region's hot
# spots; it took the placed partition's global-route overflow from 15,379 to
# 8,630 (run place_padding).
export PLACE_DENSITY                 = 0.55
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export GPL_TIMING_DRIVEN             = 0
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/scan_stitch.tcl

export SCAN_CHAINS                   = clk 0 31
export SCAN_NO_END                   = *meta* *stage1*

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------
# Fanout 8 is the library's limit, clock nets included. Without a bound on
# skew the tree builder spends skew on timing.
export CTS_CLUSTER_SIZE       = 8
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0.25
# Margins, not corrections: the flow has sign-off's wire values. Setup keeps
# 0.3 ns for what the routes add to placement estimates, hold 0.1 ns for the
# SRAM inputs (run flow_correlation).
export HOLD_SLACK_MARGIN      = 0.1
export SETUP_SLACK_MARGIN     = 0.3
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/scripts/post_cts.tcl
export CLOCK_ROOT_PORTS       = clk
# The stages that carry the whole clock run down the west side channel and
# turn east 40 um below the front region, the channels' subtrees hang on a
# tap beside the bank channel, and trunk cells keep three sites free on each
# side (flow/scripts/clock_trunk.tcl, specification section 7.1). Placement
# estimates read the channels' subtrees 0.13 ns earlier than the routed
# layout (run release_1_1_1), which the tap's choice adds back. The skew is
# then set on the routed wires, by sizing the tree's cells
# (flow/scripts/eco_skew.tcl, ECO_SKEW_* in the Makefile).
export CLOCK_TRUNK_PORT       = clk
export CLOCK_TRUNK_CLEARANCE  = 40
export CLOCK_TRUNK_PADDING    = 3
export CLOCK_TAP_BIAS         = 0.13
export RESET_PORT             = rst_n

export SKIP_REPORT_METRICS    = 1

# -----------------------------------------------------------------------------
# Routing and fill
# -----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL         = flow/scripts/pre_grt_part.tcl
export PRE_DETAIL_ROUTE_TCL         = flow/scripts/route_layers.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
export DETAILED_ROUTE_END_ITERATION = 64

# Decap cells break Metal1 spacing (M1.b) here, so fill is plain.
export FILL_CELLS             = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export USE_FILL               = 0
