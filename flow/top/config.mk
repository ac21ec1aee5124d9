# -----------------------------------------------------------------------------
# config.mk : layout flow settings of the block top
# -----------------------------------------------------------------------------
BUILD    ?= build/hist_top
PART     ?= build/hist_part
SRAM     := RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# -----------------------------------------------------------------------------
# Design and libraries
# -----------------------------------------------------------------------------
export PLATFORM              = ihp-sg13g2
export DESIGN_NAME           = hist_top
export DESIGN_NICKNAME       = hist_top
export SYNTH_NETLIST_FILES   = $(BUILD)/synth/hist_top.v
export SDC_FILE              = constraints/hist_top_func.sdc
export HIST_SDC              = $(SDC_FILE)

# The partition is the placed abstract, one timing view a corner.
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                               $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib \
                               $(PART)/views/hist_part_slow.lib
export FAST_LIB_FILES        = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                               $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib \
                               $(PART)/views/hist_part_fast.lib
export LIB_FILES             = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS       = $(SRAM_DIR)/lef/$(SRAM).lef $(PART)/views/hist_part.lef
export ADDITIONAL_LIBS       = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(PART)/views/hist_part_slow.lib
export ADDITIONAL_GDS        = $(SRAM_DIR)/gds/$(SRAM).gds

export PLATFORM_TCL          = flow/scripts/platform.tcl
export LAYER_PARASITICS_FILE = flow/scripts/parasitics.tcl

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
-include $(BUILD)/floorplan/floorplan.mk
export PLAN_TCL              = $(BUILD)/floorplan/floorplan.tcl
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL         = flow/scripts/pins_top.tcl
export MACRO_PLACEMENT_TCL   = flow/scripts/macros.tcl
export TAPCELL_TCL           = flow/scripts/cut_rows.tcl
export MACRO_PLACE_HALO      = 0 0
export PDN_TCL               = flow/scripts/pdn_top.tcl
export MAKE_TRACKS           = flow/scripts/tracks.tcl
export FASTROUTE_TCL         = flow/scripts/fastroute.tcl
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = Metal5
export REMOVE_ABC_BUFFERS    = 1
export POST_FLOORPLAN_TCL    = flow/scripts/scan_swap.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PLACE_DENSITY                 = 0.60
export GPL_TIMING_DRIVEN             = 0
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = flow/scripts/post_global_place_top.tcl
export SCAN_CHAINS                   = clk 128 141 hclk 142 143
export SCAN_NO_END                   = *meta* *stage1*

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------
# Fanout 8 is the library's limit, clock nets included. Without a bound on
# skew the tree builder spends skew on timing.
export CTS_CLUSTER_SIZE       = 8
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0.2
# Margins, not corrections: the flow has sign-off's wire values. Setup keeps
# 0.3 ns for what the routes add to placement estimates, hold 0.1 ns for the
# SRAM inputs (run flow_correlation).
export HOLD_SLACK_MARGIN      = 0.1
export SETUP_SLACK_MARGIN     = 0.3
export SKIP_CTS_REPAIR_TIMING = 1
# The tree is built for 0.25 ns edges on clock paths against the SDC's
# 0.4 ns, which took the routed spread of the top's sinks in attempt E of
# run trunk_taper from 0.328 to 0.201 ns (run release_1_1_1)
export PRE_CTS_TCL            = flow/scripts/pre_cts_top.tcl
export CTS_CLOCK_SLEW         = 0.25
export POST_CTS_TCL           = flow/scripts/post_cts_top.tcl
# The partition pins' tree takes buffer stages ahead of its root until the
# partitions' mean leaf arrival meets the top's own sinks
# (flow/scripts/part_clock_pins.tcl)
export PART_LEAF_MEAN         = $(PART)/reports/final/leaf_mean.rpt
export PART_PIN_STAGE_CELL    = sg13g2_buf_2
export PART_PIN_STAGES_MAX    = 8
export RESET_LOAD             = u_part0 rst_n

export SKIP_REPORT_METRICS    = 1

# -----------------------------------------------------------------------------
# Routing and fill
# -----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL         = flow/scripts/pre_grt_top.tcl
# The clk pin's net drops inward before it turns to the root buffer
export CLOCK_KEEPOUT_PORTS          = clk
export PRE_DETAIL_ROUTE_TCL         = flow/scripts/route_layers.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
export DETAILED_ROUTE_END_ITERATION = 64

# Decap cells break Metal1 spacing (M1.b) here, so fill is plain. The
# partitions' GDS is merged into the top's.
export FILL_CELLS             = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export USE_FILL               = 0
export ADDITIONAL_GDS        += $(PART)/final/hist_part.gds
