# -----------------------------------------------------------------------------
# Makefile : synthesis, placement and checks of both levels
# -----------------------------------------------------------------------------
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include tools/tools.mk

PART      := build/hist_part
TOP       := build/hist_top
PART_JSON ?= designs/hist_part.json
TOP_JSON  ?= designs/hist_top.json

SRAM      := RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_LEF  := $(SRAM_DIR)/lef/$(SRAM).lef
SRAM_SLOW := $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_FAST := $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
CELL_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_TYP  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# LEF files of each level's routed layout, for the extraction
PART_EXTRACT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF)
TOP_EXTRACT_LEFS  := $(PART_EXTRACT_LEFS) $(PART)/views/hist_part.lef

# Margins of the routed repair. With sign-off's wire values in the flow, the
# setup margin only covers the nets that the repair routes again, and the
# hold margin the few picoseconds by which flat timing reads hold inside a
# partition worse than the partition alone.
ECO_SETUP_MARGIN := 0.05
ECO_HOLD_MARGIN  := 0.05
# The partition's own routed repair times its hold as sign-off does, SRAM
# inputs included: 0.03 ns covers the few picoseconds by which flat timing at
# the top reads hold inside a partition worse. Before that repair, the
# partition's routed stage gives each hold cell the smallest of
# ECO_HOLD_TRIM_CELLS that keeps this margin through it at both corners
# (flow/scripts/eco_hold_trim.tcl), and gives the slack beyond the setup
# margin to area (ECO_AREA_RECOVERY, repair_timing -recover_power).
ECO_HOLD_MARGIN_hist_part := 0.03
ECO_HOLD_TRIM_MARGIN := $(ECO_HOLD_MARGIN_hist_part)
ECO_AREA_RECOVERY    := 100
ECO_HOLD_TRIM_CELLS  := sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
# The routed repair holds every pin a tenth under the slew limit (1 ns, the
# cells' own and the specification's) on the extracted layout
ECO_SLEW_LIMIT   := 1.0
ECO_SLEW_MARGIN  := 10
# ECO 1 joins a spare's input to the nearest copy of a base net that has
# this much setup slack at the slow corner, so that the load it adds leaves
# the base's paths met (flow/scripts/eco_hot.tcl)
ECO_JOIN_SLACK_NS := 0.5
# Clock trunks that the router tapered to the default width for more than
# this many microns on Metal4 or Metal5 are routed again after the repair,
# ahead of all other nets (flow/scripts/eco_trunks.tcl). Tapers into cell
# pins take up to 2.3 um; the specification allows 4 um.
TRUNK_TAPER_MAX_UM := 3.0
TRUNK_TAPER_PASSES := 3

# Clock gates from the enables of registers in synthesis. The partition's
# data registers load only behind their stage's valid bit, and each enable
# becomes a gate of at most eight flops, the fanout limit, so that no tree is
# needed behind it (run power_recovery).
SYNTH_CLOCK_GATING_hist_part := 1
SYNTH_CLOCK_GATING_hist_top  := 0
SYNTH_CLOCK_GATE_MAX_BITS    := 8

# Drives that the top's routed repair may give the partition pins' tree root
# and its two pair buffers. The partitions' mean leaf arrival must lie within
# 0.2 ns of every top register and SRAM clock pin, at the slow and the fast
# corner. The tree's stages are set at the clock tree stage
# (PART_PIN_STAGES_MAX in flow/top/config.mk); the repair then times the top's
# sinks and the partition pins on the layout it has, at both corners, adds the
# partition's own mean leaf arrival at each pin's transition (the views'
# tables, build/hist_part/views/leaf_mean_CORNER.rpt), and keeps the drives,
# stage count and stage cells whose farthest top sink at the worse corner is
# nearest, within the clock slew limit. It chooses again on the routed wires
# (flow/scripts/eco_hold.tcl). A fixed choice (sg13g2_buf_8 in release 1.0.1)
# held for one layout only, and a balance at the slow corner alone missed the
# fast corner (release 1.1).
TOP_PART_ROOT_CELLS := sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2
TOP_PART_PAIR_CELLS := sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4
# The SDC's clock path transition limit, which the drives above must hold
ECO_CLOCK_SLEW_LIMIT := 0.4

# The partition's tree is sized on the routed wires until its latest register
# arrivals at the slow corner spread least (flow/scripts/eco_skew.tcl): up to
# ECO_SKEW_ROUNDS steps of one drive each, while a step narrows the spread by
# more than ECO_SKEW_STEP_NS
ECO_SKEW_ROUNDS  := 24
ECO_SKEW_STEP_NS := 0.002
# A step may not take the worst setup slack below the smaller of its value
# before and this floor (ns)
ECO_SKEW_SETUP_FLOOR := 0.1
# The stages ahead of the root, as the clock tree stage builds them
TOP_PART_STAGE_CELL  := $(shell sed -n 's/^export PART_PIN_STAGE_CELL *= *//p' flow/top/config.mk)
TOP_PART_STAGES_MAX  := $(shell sed -n 's/^export PART_PIN_STAGES_MAX *= *//p' flow/top/config.mk)
# Cells that the repair may give the two stages next to the root, for steps
# finer than a stage
TOP_PART_STAGE_CELLS := sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4

# Spare cells, placed after the placement repair and before the tree
# (specification section 12). A group holds the cells below, each input
# tied low, in three rows round its centre. The centres are the fewest that
# bring every register and gate of the level's own function within
# SPARE_PLAN_UM_LEVEL of one, which leaves room within the reach of 200 um
# for the group's own spread and for legalisation, which moved a group at
# the partition's west edge by 28 um; control units get groups of their own. Ties of one kind within a square of SPARE_TIE_SHARE_UM share
# one cell for up to SPARE_TIE_LOADS pins, which pays for the spares.
SPARE_GROUP        := nand2 sg13g2_nand2_1 2 nor2 sg13g2_nor2_1 2 inv sg13g2_inv_1 2 mux2 sg13g2_mux2_1 1 \
                      dff sg13g2_dfrbpq_1 1 buf sg13g2_buf_4 1
SPARE_TIE          := sg13g2_tielo
SPARE_TIE_LOADS    := 8
SPARE_TIE_SHARE_UM := 80
SPARE_PLAN_UM_hist_part := 172
SPARE_PLAN_UM_hist_top  := 178
# Seeded restarts of each count in the plan's bisection. On the top's
# placement of release 1.3, 60 gave 27 groups where 30 gave 29 (run
# layout_targets; the count varies with the placement), which leaves room
# under the 1% for groups that the top-up adds. A restart of the
# partition's plan takes three times as long, and 60 gave it no fewer.
SPARE_PLAN_RESTARTS_hist_part := 30
SPARE_PLAN_RESTARTS_hist_top  := 60
SPARE_UNITS_hist_part := u_slot_filter=1 u_flush=1 u_sweep_port=1
SPARE_UNITS_hist_top  := u_regs=2
SPARE_SCRIPTS      := flow/scripts/spares.tcl flow/scripts/spare_plan.py flow/scripts/spare_groups.tcl \
                      flow/scripts/spare_reach.tcl
# A repair after the spare plan can move function cells away from every
# group (run layout_targets). After the tree's repair and after the routed repair, each level
# builds a group at any function cell still beyond SPARE_TOPUP_UM of a
# complete group (flow/scripts/spare_reach.tcl), which leaves 2 um of the
# reach of 200 um for the steps that follow.
SPARE_TOPUP_UM     := 198
# Each level's reset net, which the spare flops' resets join in the base
# (flow/scripts/spare_groups.tcl): a port, or a load named as in
# RESET_PORT and RESET_LOAD of the level's flow configuration
SPARE_RESET_hist_part := port rst_n
SPARE_RESET_hist_top  := load u_part0 rst_n
SPARE_TOPUP_ENV     = SPARE_RESET="$(SPARE_RESET_$(1))" \
                      SPARE_TOPUP_UM=$(SPARE_TOPUP_UM) SPARE_GROUP="$(SPARE_GROUP)" SPARE_TIE=$(SPARE_TIE) \
                      SPARE_TIE_LOADS=$(SPARE_TIE_LOADS) SPARE_CLOCK_PORT=clk

# Spares of one level: $(call spares,LEVEL,IN,OUT,DIR)
define spares
	rm -rf $(4) && mkdir -p $(4)
	SPARE_IN=$(2) SPARE_OUT=$(3) SPARE_DIR=$(4) SPARE_GROUP="$(SPARE_GROUP)" SPARE_TIE=$(SPARE_TIE) \
	  SPARE_TIE_LOADS=$(SPARE_TIE_LOADS) SPARE_TIE_SHARE_UM=$(SPARE_TIE_SHARE_UM) SPARE_PLAN_UM=$(SPARE_PLAN_UM_$(1)) SPARE_PLAN_RESTARTS=$(SPARE_PLAN_RESTARTS_$(1)) \
	  SPARE_UNITS="$(SPARE_UNITS_$(1))" SPARE_CLOCK_PORT=clk SPARE_RESET="$(SPARE_RESET_$(1))" \
	  $(call pnr_script,flow/scripts/spares.tcl,$(4)/spares.log)
	grep -E "^spare" $(4)/spares.log
endef
SPARE_SETTINGS = $(SPARE_GROUP) $(SPARE_TIE) $(SPARE_TIE_LOADS) $(SPARE_TIE_SHARE_UM) $(SPARE_TOPUP_UM)

# Scripts that shape the layout up to placement; later stages list their own
FLOW_SCRIPTS := $(filter-out %/eco_hold.tcl %/report_routed.tcl %/write_views.tcl %/write_views_top.tcl %/view_grade.tcl %/part_antennas.tcl \
                  %/save_image.tcl %/report_place.tcl %/write_def.tcl %/post_cts.tcl %/pre_grt_top.tcl %/clock_pin_keepout.tcl \
                  %/post_cts_top.tcl %/pre_cts_top.tcl %/part_clock_pins.tcl %/post_global_place_top.tcl %/stats_read_regs.tcl \
                  %/hclk_pin_buffer.tcl %/clock_root.tcl %/spares.tcl %/spare_plan.py %/spare_groups.tcl %/spare_reach.tcl %/eco_skew.tcl %/eco_hold_trim.tcl %/clock_trunk.tcl %/reset_tree.tcl %/route_layers.tcl %/extract_corners.tcl %/extract_nominal.tcl %/read_constraints.tcl %/pre_grt_part.tcl, \
                  $(wildcard flow/scripts/*.tcl flow/scripts/*.py))
CONSTRAINTS  := $(wildcard constraints/*.sdc constraints/*.tcl)
ECO_SCRIPTS  := flow/scripts/eco_hold.tcl flow/scripts/corner_rc.tcl flow/scripts/rc_values.tcl \
                flow/scripts/extract_corners.tcl flow/scripts/extract_nominal.tcl flow/scripts/route_layers.tcl \
                flow/scripts/fastroute.tcl tools/net_layers.tcl flow/scripts/eco_trunks.tcl flow/scripts/def_tapers.py \
                flow/scripts/eco_skew.tcl flow/scripts/eco_hold_trim.tcl flow/scripts/read_constraints.tcl $(SPARE_SCRIPTS)

.PHONY: all synth-part place-part global-part detail-part views-part equivalence-part \
        synth-top place-top global-top detail-top early-part early-top ci-flow \
        check-floorplan model bench test clean FORCE
all: handoff

# Content stamp: rewritten only when the listed files' content changes, so a
# stage restarts only when its inputs really differ.
define stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1)
endef

# -----------------------------------------------------------------------------
# Partition: synthesis
# -----------------------------------------------------------------------------
PART_RTL := $(shell jq -r '.files[]' $(PART_JSON) 2>/dev/null)

synth-part: $(PART)/synth/hist_part.v

$(PART)/stamps/synth.sum: FORCE
	$(call stamp,$@,$(PART_JSON) $(PART_RTL) tools/synth.tcl tools/tools.mk Makefile $(CONSTRAINTS))

$(PART)/synth/hist_part.v: $(PART)/stamps/synth.sum
	$(call synthesize,hist_part,$(PART)/synth,constraints/hist_part_func.sdc,$(SRAM_SLOW),$(SRAM_LEF),,$(PART_JSON))

# -----------------------------------------------------------------------------
# Partition: floorplan and global placement
# -----------------------------------------------------------------------------
PART_RESULTS := $(PART)/orfs/results/ihp-sg13g2/hist_part/base
# The specification's die area goal of the partition, which the outline meets
PART_DIE_GOAL := $(shell python3 -c "import tomllib; print(next(g['max'] for g in tomllib.load(open('signoff/hist_part.limits.toml', 'rb'))['goal'] if g['figure'] == 'die_area_um2'))")
PART_LOGS    := $(PART)/orfs/logs/ihp-sg13g2/hist_part/base

place-part: $(PART)/place/placed.def
global-part: $(PART)/place/global.def

$(PART)/stamps/global.sum: $(PART)/synth/hist_part.v FORCE
	$(call stamp,$@,$(PART)/synth/hist_part.v flow/part/config.mk $(FLOW_SCRIPTS) tools/net_layers.tcl $(CONSTRAINTS))

$(PART)/place/global.def: $(PART)/stamps/global.sum
	python3 flow/scripts/floorplan.py --level part --top hist_part --netlist $(PART)/synth/hist_part.v \
	  --liberty $(CELL_SLOW) --sram-lef $(SRAM_LEF) --out $(PART)/floorplan \
	  --utilisation $$(sed -n 's/^export PLAN_UTILISATION *= *//p' flow/part/config.mk) \
	  --growth $$(sed -n 's/^export PLAN_GROWTH *= *//p' flow/part/config.mk) \
	  --max-die-area $(PART_DIE_GOAL)
	rm -rf $(PART)/orfs $(PART)/place/global.*
	mkdir -p $(PART_RESULTS) $(PART)/place
	cp $(PART)/synth/hist_part.v $(PART_RESULTS)/1_2_yosys.v
	cp constraints/hist_part_func.sdc $(PART_RESULTS)/1_2_yosys.sdc
	time $(call layout,flow/part/config.mk,$(PART)/orfs,do-1_synth do-floorplan \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	cp $(PART_RESULTS)/3_3_place_gp.odb $(PART)/place/global.odb
	cp $(PART)/orfs/reports/ihp-sg13g2/hist_part/base/scan_chains.rpt $(PART)/place/
	STAGE_ODB=$(PART)/place/global.odb STAGE_DEF=$@.tmp STAGE_NETLIST=$(PART)/place/global.v \
	  $(call pnr_script,flow/scripts/write_def.tcl,$(PART)/place/write_global.log)
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Partition: detailed placement and timing repair
# -----------------------------------------------------------------------------
$(PART)/stamps/detail.sum: $(PART)/place/global.def FORCE
	$(call stamp,$@,$(PART)/place/global.def flow/part/config.mk $(CONSTRAINTS))

detail-part: $(PART)/place/placed.def

$(PART)/place/placed.def: $(PART)/stamps/detail.sum
	time $(call layout,flow/part/config.mk,$(PART)/orfs,do-3_4_place_resized do-3_5_place_dp \
	  do-3_place do-3_place.sdc do-3_6_place_repair_timing)
	cp $(PART_RESULTS)/3_6_place_repair_timing.odb $(PART_RESULTS)/3_place.odb
	cp $(PART_RESULTS)/3_6_place_repair_timing.odb $(PART)/place/placed.odb
	cp $(PART_RESULTS)/3_place.sdc $(PART)/place/placed.sdc
	STAGE_ODB=$(PART)/place/placed.odb STAGE_DEF=$@.tmp STAGE_NETLIST=$(PART)/place/placed.v \
	  $(call pnr_script,flow/scripts/write_def.tcl,$(PART)/place/write_placed.log)
	mv $@.tmp $@
	$(MAKE) --no-print-directory report-part STAGE=placed

# Timing, checks and picture of one saved stage (STAGE = global or placed)
.PHONY: report-part
report-part:
	mkdir -p $(PART)/reports/$(STAGE)
	STAGE_ODB=$(PART)/place/$(STAGE).odb REPORT_DIR=$(PART)/reports/$(STAGE) \
	  REPORT_SDC=constraints/hist_part_func.sdc SLOW_LIB_FILES="$(CELL_SLOW) $(SRAM_SLOW)" \
	  $(call pnr_script,flow/scripts/report_place.tcl,$(PART)/reports/$(STAGE).log)
	grep -E "report_place|not found|STA-" $(PART)/reports/$(STAGE).log | head -20 || true
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(PART)/place/$(STAGE).def MACRO_LEFS=$(SRAM_LEF) \
	  IMAGE_DIR=$(PART)/reports/$(STAGE) IMAGE_RESOLUTION=1.0 \
	  openroad -exit -no_init -threads $(THREADS) flow/scripts/save_image.tcl > $(PART)/reports/$(STAGE)/image.log 2>&1

# -----------------------------------------------------------------------------
# Partition: clock tree, routing and final layout
# -----------------------------------------------------------------------------
# The stages after placement run in a work folder of their own, so that a new
# placement never removes a routing run. Each stage saves its database under
# $(PART)/STAGE and restarts only when its inputs' content changes.
PART_PNR         := $(PART)/pnr
PART_PNR_RESULTS := $(PART_PNR)/results/ihp-sg13g2/hist_part/base
PART_PNR_REPORTS := $(PART_PNR)/reports/ihp-sg13g2/hist_part/base
PART_PNR_LOGS    := $(PART_PNR)/logs/ihp-sg13g2/hist_part/base
PART_LAYOUT      := flow/part/config.mk flow/scripts/post_cts.tcl flow/scripts/clock_root.tcl flow/scripts/clock_trunk.tcl \
                    flow/scripts/reset_tree.tcl flow/scripts/fastroute.tcl \
                    flow/scripts/route_layers.tcl flow/scripts/pre_grt_part.tcl flow/scripts/read_constraints.tcl tools/tools.mk tools/net_layers.tcl \
                    flow/scripts/platform.tcl flow/scripts/parasitics.tcl $(CONSTRAINTS) $(SPARE_SCRIPTS)

.PHONY: cts-part grt-part route-part eco-part final-part
eco-part:   $(PART)/eco/eco.odb
cts-part:   $(PART)/cts/cts.odb
grt-part:   $(PART)/grt/grt.odb
route-part: $(PART)/route/route.odb
final-part: $(PART)/final/hist_part.def

$(PART)/stamps/spares.sum: $(PART)/place/placed.def FORCE
	@mkdir -p $(PART)/stamps
	@echo "$(SPARE_SETTINGS) $(SPARE_PLAN_UM_hist_part) $(SPARE_UNITS_hist_part) $(SPARE_PLAN_RESTARTS_hist_part) $(SPARE_RESET_hist_part)" > $(PART)/stamps/spare_settings.txt
	$(call stamp,$@,$(PART)/place/placed.odb $(SPARE_SCRIPTS) $(PART)/stamps/spare_settings.txt)

$(PART)/spares/spares.odb: $(PART)/stamps/spares.sum
	$(call spares,hist_part,$(PART)/place/placed.odb,$@.tmp,$(PART)/spares)
	mv $@.tmp $@

$(PART)/stamps/cts.sum: $(PART)/spares/spares.odb FORCE
	$(call stamp,$@,$(PART)/spares/spares.odb $(PART)/place/placed.sdc $(PART_LAYOUT))

$(PART)/cts/cts.odb: $(PART)/stamps/cts.sum
	rm -rf $(PART_PNR) $(PART)/cts
	mkdir -p $(PART_PNR_RESULTS) $(PART)/cts
	cp $(PART)/spares/spares.odb $(PART_PNR_RESULTS)/3_place.odb
	cp $(PART)/place/placed.sdc $(PART_PNR_RESULTS)/3_place.sdc
	$(call SPARE_TOPUP_ENV,hist_part) time $(call layout,flow/part/config.mk,$(PART_PNR),do-4_1_cts do-4_cts)
	cp $(PART_PNR_RESULTS)/4_cts.odb $@
	cp $(PART_PNR_RESULTS)/4_cts.sdc $(PART)/cts/cts.sdc
	$(MAKE) --no-print-directory report-routed-part STAGE=cts

$(PART)/stamps/grt.sum: $(PART)/cts/cts.odb FORCE
	$(call stamp,$@,$(PART)/cts/cts.odb $(PART_LAYOUT))

$(PART)/grt/grt.odb: $(PART)/stamps/grt.sum
	rm -rf $(PART)/grt
	mkdir -p $(PART)/grt $(PART_PNR_RESULTS)
	cp $(PART)/cts/cts.odb $(PART_PNR_RESULTS)/4_cts.odb
	cp $(PART)/cts/cts.sdc $(PART_PNR_RESULTS)/4_cts.sdc
	time $(call layout,flow/part/config.mk,$(PART_PNR),do-5_1_grt)
	cp $(PART_PNR_RESULTS)/5_1_grt.odb $@
	cp $(PART_PNR_RESULTS)/5_1_grt.sdc $(PART)/grt/grt.sdc
	cp $(PART_PNR_REPORTS)/congestion*.rpt $(PART)/grt/ 2>/dev/null || true
	grep -E "^Total|^Metal[0-9]" $(PART_PNR_LOGS)/5_1_grt.log | tail -6 | tee $(PART)/grt/overflow.rpt
	$(MAKE) --no-print-directory report-routed-part STAGE=grt

$(PART)/stamps/route.sum: $(PART)/grt/grt.odb FORCE
	$(call stamp,$@,$(PART)/grt/grt.odb $(PART_LAYOUT))

$(PART)/route/route.odb: $(PART)/stamps/route.sum
	rm -rf $(PART)/route
	mkdir -p $(PART)/route $(PART_PNR_RESULTS)
	cp $(PART)/grt/grt.odb $(PART_PNR_RESULTS)/5_1_grt.odb
	cp $(PART)/grt/grt.sdc $(PART_PNR_RESULTS)/5_1_grt.sdc
	time $(call layout,flow/part/config.mk,$(PART_PNR),do-5_2_route)
	cp $(PART_PNR_RESULTS)/5_2_route.odb $@

# Hold repair on the extracted routed layout
$(PART)/stamps/eco.sum: $(PART)/route/route.odb FORCE
	@mkdir -p $(PART)/stamps
	@echo "ECO_SKEW_ROUNDS=$(ECO_SKEW_ROUNDS) ECO_SKEW_STEP_NS=$(ECO_SKEW_STEP_NS) ECO_SKEW_SETUP_FLOOR=$(ECO_SKEW_SETUP_FLOOR) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_hist_part) ECO_HOLD_TRIM_MARGIN=$(ECO_HOLD_TRIM_MARGIN) ECO_HOLD_TRIM_CELLS=$(ECO_HOLD_TRIM_CELLS) ECO_AREA_RECOVERY=$(ECO_AREA_RECOVERY) ECO_CLOCK_SLEW_LIMIT=$(ECO_CLOCK_SLEW_LIMIT) SPARE_TOPUP_UM=$(SPARE_TOPUP_UM)" > $(PART)/stamps/eco_settings.txt
	$(call stamp,$@,$(PART)/route/route.odb $(ECO_SCRIPTS) $(CONSTRAINTS) $(PART)/stamps/eco_settings.txt)

$(PART)/eco/eco.odb: $(PART)/stamps/eco.sum
	rm -rf $(PART)/eco
	mkdir -p $(PART)/eco
	ECO_IN=$(PART)/route/route.odb ECO_OUT=$@.tmp ECO_DIR=$(PART)/eco ECO_SDC=constraints/hist_part_func.sdc \
	  ECO_SKEW_ROUNDS=$(ECO_SKEW_ROUNDS) ECO_SKEW_STEP_NS=$(ECO_SKEW_STEP_NS) ECO_SKEW_SETUP_FLOOR=$(ECO_SKEW_SETUP_FLOOR) \
	  ECO_HOLD_TRIM_MARGIN=$(ECO_HOLD_TRIM_MARGIN) ECO_HOLD_TRIM_CELLS="$(ECO_HOLD_TRIM_CELLS)" ECO_AREA_RECOVERY=$(ECO_AREA_RECOVERY) \
	  ECO_CLOCK_SLEW_LIMIT=$(ECO_CLOCK_SLEW_LIMIT) $(call SPARE_TOPUP_ENV,hist_part) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_hist_part) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) EXTRACT_LEFS="$(PART_EXTRACT_LEFS)" SLOW_LIB_FILES="$(CELL_SLOW) $(SRAM_SLOW)" FAST_LIB_FILES="$(CELL_FAST) $(SRAM_FAST)" \
	  $(call pnr_script,flow/scripts/eco_hold.tcl,$(PART)/eco/eco.log)
	grep "eco_hold.tcl" $(PART)/eco/eco.log
	ECO_IN=$@.tmp ECO_OUT=$@.trunks ECO_DIR=$(PART)/eco ECO_SDC=constraints/hist_part_func.sdc \
	  TRUNK_TAPER_MAX_UM=$(TRUNK_TAPER_MAX_UM) TRUNK_TAPER_PASSES=$(TRUNK_TAPER_PASSES) SLOW_LIB_FILES="$(CELL_SLOW) $(SRAM_SLOW)" FAST_LIB_FILES="$(CELL_FAST) $(SRAM_FAST)" \
	  $(call pnr_script,flow/scripts/eco_trunks.tcl,$(PART)/eco/eco_trunks.log)
	grep "eco_trunks.tcl" $(PART)/eco/eco_trunks.log
	rm $@.tmp
	mv $@.trunks $@

# Fill, final report and the merged GDS. The DEF, which later steps take, is
# written only when both modes' final reports pass.
$(PART)/stamps/final.sum: $(PART)/eco/eco.odb FORCE
	$(call stamp,$@,$(PART)/eco/eco.odb flow/part/config.mk)

$(PART)/final/hist_part.def: $(PART)/stamps/final.sum
	rm -rf $(PART)/final
	mkdir -p $(PART)/final $(PART_PNR_RESULTS)
	cp $(PART)/eco/eco.odb $(PART_PNR_RESULTS)/5_2_route.odb
	cp $(PART)/grt/grt.sdc $(PART_PNR_RESULTS)/5_1_grt.sdc
	time $(call layout,flow/part/config.mk,$(PART_PNR),do-5_3_fillcell do-5_route do-5_route.sdc \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	cp $(PART_PNR_RESULTS)/6_final.odb $(PART)/final/hist_part.odb
	cp $(PART_PNR_RESULTS)/6_final.v $(PART)/final/hist_part.v
	cp $(PART_PNR_RESULTS)/6_final.gds $(PART)/final/hist_part.gds
	$(MAKE) --no-print-directory report-routed-part STAGE=final REPORT_LEAF_MEAN=1
	$(MAKE) --no-print-directory report-routed-part STAGE=final REPORT_MODE=shift
	cp $(PART_PNR_RESULTS)/6_final.def $@.tmp
	mv $@.tmp $@

# Timing and picture of a stage after placement (STAGE = cts, grt or final),
# in the functional mode unless REPORT_MODE = shift
REPORT_MODE   ?= func
REPORT_SUFFIX := $(if $(filter func,$(REPORT_MODE)),,_$(REPORT_MODE))

.PHONY: report-routed-part
report-routed-part:
	mkdir -p $(PART)/reports/$(STAGE)$(REPORT_SUFFIX)
	STAGE_ODB=$(PART)/$(STAGE)/$(if $(filter final,$(STAGE)),hist_part,$(STAGE)).odb \
	  REPORT_DIR=$(PART)/reports/$(STAGE)$(REPORT_SUFFIX) REPORT_STAGE=$(STAGE) \
	  REPORT_SDC=constraints/hist_part_$(REPORT_MODE).sdc REPORT_LEAF_MEAN=$(REPORT_LEAF_MEAN) \
	  EXTRACT_LEFS="$(PART_EXTRACT_LEFS)" \
	  SLOW_LIB_FILES="$(CELL_SLOW) $(SRAM_SLOW)" FAST_LIB_FILES="$(CELL_FAST) $(SRAM_FAST)" \
	  $(call pnr_script,flow/scripts/report_routed.tcl,$(PART)/reports/$(STAGE)$(REPORT_SUFFIX).log)
	grep -E "report_routed" $(PART)/reports/$(STAGE)$(REPORT_SUFFIX).log || true

# -----------------------------------------------------------------------------
# Partition: graded timing views of the routed layout, one corner and mode a
# session
# -----------------------------------------------------------------------------
# The shift views carry every arc of the functional ones and those of
# scan_en, so hist_part_CORNER.lib, which the top is built and signed off
# with, is a copy of the shift view.
views-part: $(PART)/views/hist_part.lef

# The views come from the final layout. PART_VIEWS_FROM = placed takes them
# from the placed partition instead, for the top's early checks in CI.
PART_VIEWS_FROM ?= final
PART_VIEW_ODB   := $(if $(filter placed,$(PART_VIEWS_FROM)),$(PART)/place/placed.odb,$(PART)/final/hist_part.odb)
PART_VIEW_DEF   := $(if $(filter placed,$(PART_VIEWS_FROM)),$(PART)/place/placed.def,$(PART)/final/hist_part.def)

$(PART)/stamps/views.sum: $(PART_VIEW_DEF) FORCE
	$(call stamp,$@,$(PART_VIEW_DEF) flow/scripts/write_views.tcl flow/scripts/view_grade.tcl scripts/view_check.tcl \
	  flow/scripts/extract_corners.tcl flow/scripts/extract_nominal.tcl flow/scripts/rc_values.tcl \
	  constraints/hist_part.sdc constraints/hist_part_func.sdc constraints/hist_part_shift.sdc constraints/grade.tcl)

$(PART)/views/hist_part.lef: $(PART)/stamps/views.sum
	rm -rf $(PART)/views
	mkdir -p $(PART)/views
	$(if $(filter placed,$(PART_VIEWS_FROM)),,EXTRACT_LEFS="$(PART_EXTRACT_LEFS)" EXTRACT_DEF=$(PART_VIEW_DEF) \
	  EXTRACT_SPEF=$(PART)/views/nominal.spef EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  openroad -exit -no_init -threads $(THREADS) flow/scripts/extract_nominal.tcl > $(PART)/views/extract.log 2>&1)
	for corner in slow typ fast; do \
	  case $$corner in \
	    slow) libs="$(CELL_SLOW) $(SRAM_SLOW)";; \
	    typ)  libs="$(CELL_TYP) $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib";; \
	    fast) libs="$(CELL_FAST) $(SRAM_FAST)";; \
	  esac; \
	  for mode in func shift; do \
	    STAGE_ODB=$(PART_VIEW_ODB) VIEW_ROUTED=$(if $(filter placed,$(PART_VIEWS_FROM)),0,1) VIEW_SPEF=$(PART)/views/nominal.spef \
	      VIEW_LIBS="$$libs" VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_DIR=$(PART)/views VIEW_THREADS=$(THREADS) \
	      VIEW_CALIBRATION=$(PART)/views/calibration \
	      $(call pnr_script,flow/scripts/write_views.tcl,$(PART)/views/$${mode}_$$corner.log); \
	    grep -E "^(write_graded_view|calibrate_view):" $(PART)/views/$${mode}_$$corner.log; \
	  done; \
	  cp $(PART)/views/hist_part_shift_$$corner.lib $(PART)/views/hist_part_$$corner.lib; \
	done

# -----------------------------------------------------------------------------
# Partition: equivalence of the placed netlist with the RTL
# -----------------------------------------------------------------------------
equivalence-part: $(PART)/place/placed.def
	$(call equivalence,hist_part,$(PART)/equivalence,$(PART)/place/placed.v,$(PART)/synth/stages,clk,$(PART_JSON),$(SRAM_SLOW),rst_n)

# -----------------------------------------------------------------------------
# Top: synthesis with the partition as a placed macro
# -----------------------------------------------------------------------------
TOP_RTL    := $(shell jq -r '.files[]' $(TOP_JSON) 2>/dev/null)
TOP_RESULTS := $(TOP)/orfs/results/ihp-sg13g2/hist_top/base

synth-top: $(TOP)/synth/hist_top.v

$(TOP)/stamps/synth.sum: $(PART)/views/hist_part.lef FORCE
	$(call stamp,$@,$(TOP_JSON) $(TOP_RTL) tools/synth.tcl $(CONSTRAINTS) $(PART)/views/hist_part_slow.lib)

$(TOP)/synth/hist_top.v: $(TOP)/stamps/synth.sum
	$(call synthesize,hist_top,$(TOP)/synth,constraints/hist_top_func.sdc,$(SRAM_SLOW) $(PART)/views/hist_part_slow.lib,$(SRAM_LEF) $(PART)/views/hist_part.lef,hist_part,$(TOP_JSON))

# -----------------------------------------------------------------------------
# Top: floorplan, global and detailed placement
# -----------------------------------------------------------------------------
place-top: $(TOP)/place/placed.def
global-top: $(TOP)/place/global.def

$(TOP)/stamps/global.sum: $(TOP)/synth/hist_top.v FORCE
	$(call stamp,$@,$(TOP)/synth/hist_top.v $(PART)/views/hist_part.lef flow/top/config.mk $(FLOW_SCRIPTS) \
	  flow/scripts/post_global_place_top.tcl flow/scripts/stats_read_regs.tcl tools/net_layers.tcl $(CONSTRAINTS))

$(TOP)/place/global.def: $(TOP)/stamps/global.sum
	python3 flow/scripts/floorplan.py --level top --top hist_top --netlist $(TOP)/synth/hist_top.v \
	  --liberty $(CELL_SLOW) --sram-lef $(SRAM_LEF) --part-lef $(PART)/views/hist_part.lef --out $(TOP)/floorplan
	rm -rf $(TOP)/orfs $(TOP)/place/global.*
	mkdir -p $(TOP_RESULTS) $(TOP)/place
	cp $(TOP)/synth/hist_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/hist_top_func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	time $(call layout,flow/top/config.mk,$(TOP)/orfs,do-1_synth do-floorplan \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	cp $(TOP_RESULTS)/3_3_place_gp.odb $(TOP)/place/global.odb
	cp $(TOP)/orfs/reports/ihp-sg13g2/hist_top/base/scan_chains.rpt $(TOP)/place/
	STAGE_ODB=$(TOP)/place/global.odb STAGE_DEF=$@.tmp STAGE_NETLIST=$(TOP)/place/global.v \
	  $(call pnr_script,flow/scripts/write_def.tcl,$(TOP)/place/write_global.log)
	mv $@.tmp $@

$(TOP)/stamps/detail.sum: $(TOP)/place/global.def FORCE
	$(call stamp,$@,$(TOP)/place/global.def flow/top/config.mk $(CONSTRAINTS))

$(TOP)/place/placed.def: $(TOP)/stamps/detail.sum
	time $(call layout,flow/top/config.mk,$(TOP)/orfs,do-3_4_place_resized do-3_5_place_dp \
	  do-3_place do-3_place.sdc do-3_6_place_repair_timing)
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP)/place/placed.odb
	cp $(TOP_RESULTS)/3_place.sdc $(TOP)/place/placed.sdc
	STAGE_ODB=$(TOP)/place/placed.odb STAGE_DEF=$@.tmp STAGE_NETLIST=$(TOP)/place/placed.v \
	  $(call pnr_script,flow/scripts/write_def.tcl,$(TOP)/place/write_placed.log)
	mv $@.tmp $@
	$(MAKE) --no-print-directory report-top STAGE=placed

.PHONY: report-top
report-top:
	mkdir -p $(TOP)/reports/$(STAGE)
	STAGE_ODB=$(TOP)/place/$(STAGE).odb REPORT_DIR=$(TOP)/reports/$(STAGE) \
	  REPORT_SDC=constraints/hist_top_func.sdc \
	  SLOW_LIB_FILES="$(CELL_SLOW) $(SRAM_SLOW) $(PART)/views/hist_part_slow.lib" \
	  $(call pnr_script,flow/scripts/report_place.tcl,$(TOP)/reports/$(STAGE).log)
	grep -E "report_place|not found|STA-" $(TOP)/reports/$(STAGE).log | head -20 || true
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(TOP)/place/$(STAGE).def MACRO_LEFS="$(SRAM_LEF) $(PART)/views/hist_part.lef" \
	  IMAGE_DIR=$(TOP)/reports/$(STAGE) IMAGE_RESOLUTION=2.0 \
	  openroad -exit -no_init -threads $(THREADS) flow/scripts/save_image.tcl > $(TOP)/reports/$(STAGE)/image.log 2>&1

# -----------------------------------------------------------------------------
# Top: clock tree, routing and final layout
# -----------------------------------------------------------------------------
TOP_PNR         := $(TOP)/pnr
TOP_PNR_RESULTS := $(TOP_PNR)/results/ihp-sg13g2/hist_top/base
TOP_PNR_REPORTS := $(TOP_PNR)/reports/ihp-sg13g2/hist_top/base
TOP_PNR_LOGS    := $(TOP_PNR)/logs/ihp-sg13g2/hist_top/base
TOP_LAYOUT      := flow/top/config.mk flow/scripts/post_cts.tcl flow/scripts/post_cts_top.tcl flow/scripts/pre_cts_top.tcl \
                   flow/scripts/part_clock_pins.tcl flow/scripts/hclk_pin_buffer.tcl flow/scripts/fastroute.tcl \
                   flow/scripts/part_antennas.tcl flow/scripts/pre_grt_top.tcl flow/scripts/clock_pin_keepout.tcl flow/scripts/platform.tcl \
                   flow/scripts/parasitics.tcl flow/scripts/route_layers.tcl flow/scripts/read_constraints.tcl flow/scripts/clock_root.tcl flow/scripts/reset_tree.tcl tools/tools.mk tools/net_layers.tcl \
                   $(CONSTRAINTS) $(PART)/views/hist_part.lef $(SPARE_SCRIPTS)

.PHONY: cts-top grt-top route-top eco-top final-top
eco-top:   $(TOP)/eco/eco.odb
cts-top:   $(TOP)/cts/cts.odb
grt-top:   $(TOP)/grt/grt.odb
route-top: $(TOP)/route/route.odb
final-top: $(TOP)/final/hist_top.def

$(TOP)/stamps/spares.sum: $(TOP)/place/placed.def FORCE
	@mkdir -p $(TOP)/stamps
	@echo "$(SPARE_SETTINGS) $(SPARE_PLAN_UM_hist_top) $(SPARE_UNITS_hist_top) $(SPARE_PLAN_RESTARTS_hist_top) $(SPARE_RESET_hist_top)" > $(TOP)/stamps/spare_settings.txt
	$(call stamp,$@,$(TOP)/place/placed.odb $(SPARE_SCRIPTS) $(TOP)/stamps/spare_settings.txt)

$(TOP)/spares/spares.odb: $(TOP)/stamps/spares.sum
	$(call spares,hist_top,$(TOP)/place/placed.odb,$@.tmp,$(TOP)/spares)
	mv $@.tmp $@

$(TOP)/stamps/cts.sum: $(TOP)/spares/spares.odb FORCE
	$(call stamp,$@,$(TOP)/spares/spares.odb $(TOP)/place/placed.sdc $(TOP_LAYOUT) $(PART)/reports/final/leaf_mean.rpt)

$(TOP)/cts/cts.odb: $(TOP)/stamps/cts.sum
	rm -rf $(TOP_PNR) $(TOP)/cts
	mkdir -p $(TOP_PNR_RESULTS) $(TOP)/cts
	cp $(TOP)/spares/spares.odb $(TOP_PNR_RESULTS)/3_place.odb
	cp $(TOP)/place/placed.sdc $(TOP_PNR_RESULTS)/3_place.sdc
	$(call SPARE_TOPUP_ENV,hist_top) time $(call layout,flow/top/config.mk,$(TOP_PNR),do-4_1_cts do-4_cts)
	cp $(TOP_PNR_RESULTS)/4_cts.odb $@
	cp $(TOP_PNR_RESULTS)/4_cts.sdc $(TOP)/cts/cts.sdc
	$(MAKE) --no-print-directory report-routed-top STAGE=cts

$(TOP)/stamps/grt.sum: $(TOP)/cts/cts.odb FORCE
	$(call stamp,$@,$(TOP)/cts/cts.odb $(TOP_LAYOUT))

$(TOP)/grt/grt.odb: $(TOP)/stamps/grt.sum
	rm -rf $(TOP)/grt
	mkdir -p $(TOP)/grt $(TOP_PNR_RESULTS)
	cp $(TOP)/cts/cts.odb $(TOP_PNR_RESULTS)/4_cts.odb
	cp $(TOP)/cts/cts.sdc $(TOP_PNR_RESULTS)/4_cts.sdc
	time $(call layout,flow/top/config.mk,$(TOP_PNR),do-5_1_grt)
	cp $(TOP_PNR_RESULTS)/5_1_grt.odb $@
	cp $(TOP_PNR_RESULTS)/5_1_grt.sdc $(TOP)/grt/grt.sdc
	grep -E "^Total|^Metal[0-9]" $(TOP_PNR_LOGS)/5_1_grt.log | tail -6 | tee $(TOP)/grt/overflow.rpt
	$(MAKE) --no-print-directory report-routed-top STAGE=grt

$(TOP)/stamps/route.sum: $(TOP)/grt/grt.odb FORCE
	$(call stamp,$@,$(TOP)/grt/grt.odb $(TOP_LAYOUT))

$(TOP)/route/route.odb: $(TOP)/stamps/route.sum
	rm -rf $(TOP)/route
	mkdir -p $(TOP)/route $(TOP_PNR_RESULTS)
	cp $(TOP)/grt/grt.odb $(TOP_PNR_RESULTS)/5_1_grt.odb
	cp $(TOP)/grt/grt.sdc $(TOP_PNR_RESULTS)/5_1_grt.sdc
	time $(call layout,flow/top/config.mk,$(TOP_PNR),do-5_2_route)
	cp $(TOP_PNR_RESULTS)/5_2_route.odb $@

# Hold repair on the extracted routed layout
$(TOP)/stamps/eco.sum: $(TOP)/route/route.odb FORCE
	@mkdir -p $(TOP)/stamps
	@echo "TOP_PART_ROOT_CELLS=$(TOP_PART_ROOT_CELLS) TOP_PART_PAIR_CELLS=$(TOP_PART_PAIR_CELLS) TOP_PART_STAGE_CELL=$(TOP_PART_STAGE_CELL) TOP_PART_STAGE_CELLS=$(TOP_PART_STAGE_CELLS) TOP_PART_STAGES_MAX=$(TOP_PART_STAGES_MAX) ECO_CLOCK_SLEW_LIMIT=$(ECO_CLOCK_SLEW_LIMIT)" > $(TOP)/stamps/eco_settings.txt
	$(call stamp,$@,$(TOP)/route/route.odb $(ECO_SCRIPTS) $(CONSTRAINTS) $(TOP)/stamps/eco_settings.txt $(PART)/views/leaf_mean_slow.rpt $(PART)/views/leaf_mean_fast.rpt)

$(TOP)/eco/eco.odb: $(TOP)/stamps/eco.sum
	rm -rf $(TOP)/eco
	mkdir -p $(TOP)/eco
	ECO_IN=$(TOP)/route/route.odb ECO_OUT=$@.tmp ECO_DIR=$(TOP)/eco ECO_SDC=constraints/hist_top_func.sdc $(call SPARE_TOPUP_ENV,hist_top) \
	  ECO_PART_ROOT_CELLS="$(TOP_PART_ROOT_CELLS)" ECO_PART_PAIR_CELLS="$(TOP_PART_PAIR_CELLS)" ECO_PART_STAGE_CELL=$(TOP_PART_STAGE_CELL) ECO_PART_STAGES_MAX=$(TOP_PART_STAGES_MAX) ECO_CLOCK_SLEW_LIMIT=$(ECO_CLOCK_SLEW_LIMIT) ECO_PART_STAGE_CELLS="$(TOP_PART_STAGE_CELLS)" \
	  ECO_PART_LEAF_SLOW=$(PART)/views/leaf_mean_slow.rpt ECO_PART_LEAF_FAST=$(PART)/views/leaf_mean_fast.rpt \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) EXTRACT_LEFS="$(TOP_EXTRACT_LEFS)" SLOW_LIB_FILES="$(CELL_SLOW) $(SRAM_SLOW) $(PART)/views/hist_part_slow.lib" FAST_LIB_FILES="$(CELL_FAST) $(SRAM_FAST) $(PART)/views/hist_part_fast.lib" \
	  $(call pnr_script,flow/scripts/eco_hold.tcl,$(TOP)/eco/eco.log)
	grep "eco_hold.tcl" $(TOP)/eco/eco.log
	ECO_IN=$@.tmp ECO_OUT=$@.trunks ECO_DIR=$(TOP)/eco ECO_SDC=constraints/hist_top_func.sdc \
	  TRUNK_TAPER_MAX_UM=$(TRUNK_TAPER_MAX_UM) TRUNK_TAPER_PASSES=$(TRUNK_TAPER_PASSES) \
	  SLOW_LIB_FILES="$(CELL_SLOW) $(SRAM_SLOW) $(PART)/views/hist_part_slow.lib" FAST_LIB_FILES="$(CELL_FAST) $(SRAM_FAST) $(PART)/views/hist_part_fast.lib" \
	  $(call pnr_script,flow/scripts/eco_trunks.tcl,$(TOP)/eco/eco_trunks.log)
	grep "eco_trunks.tcl" $(TOP)/eco/eco_trunks.log
	rm $@.tmp
	mv $@.trunks $@

# Fill, final report and the GDS with the partitions merged. The DEF, which
# later steps take, is written only when both modes' final reports pass.
$(TOP)/stamps/final.sum: $(TOP)/eco/eco.odb $(PART)/final/hist_part.def FORCE
	$(call stamp,$@,$(TOP)/eco/eco.odb flow/top/config.mk $(PART)/final/hist_part.gds)

$(TOP)/final/hist_top.def: $(TOP)/stamps/final.sum
	rm -rf $(TOP)/final
	mkdir -p $(TOP)/final $(TOP_PNR_RESULTS)
	cp $(TOP)/eco/eco.odb $(TOP_PNR_RESULTS)/5_2_route.odb
	cp $(TOP)/grt/grt.sdc $(TOP_PNR_RESULTS)/5_1_grt.sdc
	time $(call layout,flow/top/config.mk,$(TOP_PNR),do-5_3_fillcell do-5_route do-5_route.sdc \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	cp $(TOP_PNR_RESULTS)/6_final.odb $(TOP)/final/hist_top.odb
	cp $(TOP_PNR_RESULTS)/6_final.v $(TOP)/final/hist_top.v
	cp $(TOP_PNR_RESULTS)/6_final.gds $(TOP)/final/hist_top.gds
	$(MAKE) --no-print-directory report-routed-top STAGE=final
	$(MAKE) --no-print-directory report-routed-top STAGE=final REPORT_MODE=shift
	cp $(TOP_PNR_RESULTS)/6_final.def $@.tmp
	mv $@.tmp $@

.PHONY: report-routed-top
report-routed-top:
	mkdir -p $(TOP)/reports/$(STAGE)$(REPORT_SUFFIX)
	STAGE_ODB=$(TOP)/$(STAGE)/$(if $(filter final,$(STAGE)),hist_top,$(STAGE)).odb \
	  REPORT_DIR=$(TOP)/reports/$(STAGE)$(REPORT_SUFFIX) REPORT_STAGE=$(STAGE) \
	  REPORT_SDC=constraints/hist_top_$(REPORT_MODE).sdc REPORT_NET_PREFIX=$(REPORT_NET_PREFIX) REPORT_LIMITS_FAIL=$(REPORT_LIMITS_FAIL) \
	  EXTRACT_LEFS="$(TOP_EXTRACT_LEFS)" \
	  SLOW_LIB_FILES="$(CELL_SLOW) $(SRAM_SLOW) $(PART)/views/hist_part_slow.lib" \
	  FAST_LIB_FILES="$(CELL_FAST) $(SRAM_FAST) $(PART)/views/hist_part_fast.lib" \
	  $(call pnr_script,flow/scripts/report_routed.tcl,$(TOP)/reports/$(STAGE)$(REPORT_SUFFIX).log)
	grep -E "report_routed" $(TOP)/reports/$(STAGE)$(REPORT_SUFFIX).log || true

# -----------------------------------------------------------------------------
# ECO 1 on the top: hot-pixel interrupt, metal only
# -----------------------------------------------------------------------------
# The RTL, bench, cases and model of the ECO'd block are the committed ones
# with the patches in eco/ applied to a copy. Its netlist for the equivalence
# is the synthesis of the patched RTL. Its layout is the base top's routed
# database with spare cells joined by flow/scripts/eco_hot.tcl, then the
# base's last steps: final report, GDS and hand-off views.
ECO             := build/hist_top_eco_hot
ECO_JSON        := designs/hist_top_eco_hot.json
ECO_SRC         := build/eco/src
ECO_PATCHES     := eco/rtl.patch eco/tb.patch eco/model.patch eco/cases.patch
ECO_PNR         := $(ECO)/pnr
ECO_PNR_RESULTS := $(ECO_PNR)/results/ihp-sg13g2/hist_top/base
ECO_SOURCES     := $(shell find rtl tb tests model -type f 2>/dev/null)

.PHONY: eco-src synth-eco route-eco final-eco handoff-eco eco-bench eco-bench-base
eco-src: $(ECO_SRC)/applied
synth-eco: $(ECO)/synth/hist_top.v
route-eco: $(ECO)/route/eco.odb
final-eco: $(ECO)/final/hist_top.def

$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -a rtl tb tests model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; done
	touch $@

$(ECO)/stamps/synth.sum: $(ECO_SRC)/applied $(PART)/views/hist_part.lef FORCE
	$(call stamp,$@,$(ECO_JSON) $(shell jq -r '.files[]' $(ECO_JSON) 2>/dev/null | sed 's|^$(ECO_SRC)/||') \
	  $(ECO_PATCHES) tools/synth.tcl $(CONSTRAINTS) $(PART)/views/hist_part_slow.lib)

$(ECO)/synth/hist_top.v: $(ECO)/stamps/synth.sum
	$(call synthesize,hist_top,$(ECO)/synth,constraints/hist_top_func.sdc,$(SRAM_SLOW) $(PART)/views/hist_part_slow.lib,$(SRAM_LEF) $(PART)/views/hist_part.lef,hist_part,$(ECO_JSON))

$(ECO)/stamps/route.sum: $(TOP)/final/hist_top.def FORCE
	@mkdir -p $(ECO)/stamps
	@echo "ECO_JOIN_SLACK_NS=$(ECO_JOIN_SLACK_NS)" > $(ECO)/stamps/route_settings.txt
	$(call stamp,$@,$(TOP)/final/hist_top.odb flow/scripts/eco_hot.tcl flow/scripts/eco_taps.py $(CONSTRAINTS) \
	  flow/scripts/read_constraints.tcl flow/scripts/extract_corners.tcl flow/scripts/extract_nominal.tcl flow/scripts/corner_rc.tcl \
	  flow/scripts/rc_values.tcl $(PART)/views/hist_part.lef $(ECO)/stamps/route_settings.txt)

$(ECO)/route/eco.odb: $(ECO)/stamps/route.sum
	rm -rf $(ECO)/route && mkdir -p $(ECO)/route
	ECO_IN=$(TOP)/final/hist_top.odb ECO_OUT=$@.tmp ECO_DIR=$(ECO)/route ECO_SDC=constraints/hist_top_func.sdc \
	  ECO_JOIN_SLACK_NS=$(ECO_JOIN_SLACK_NS) EXTRACT_LEFS="$(TOP_EXTRACT_LEFS)" \
	  SLOW_LIB_FILES="$(CELL_SLOW) $(SRAM_SLOW) $(PART)/views/hist_part_slow.lib" \
	  FAST_LIB_FILES="$(CELL_FAST) $(SRAM_FAST) $(PART)/views/hist_part_fast.lib" \
	  $(call pnr_script,flow/scripts/eco_hot.tcl,$(ECO)/route/eco.log)
	grep -E "^eco_(hot|taps)" $(ECO)/route/eco.log
	mv $@.tmp $@

# The base's own last steps on the changed database, so that fill, report
# and GDS are those of the base; the DEF is written once both modes pass
$(ECO)/final/hist_top.def: $(ECO)/route/eco.odb
	rm -rf $(ECO_PNR) $(ECO)/final
	mkdir -p $(ECO)/final $(ECO_PNR_RESULTS)
	cp $(ECO)/route/eco.odb $(ECO_PNR_RESULTS)/6_1_fill.odb
	cp $(TOP_PNR_RESULTS)/6_1_fill.sdc $(TOP_PNR_RESULTS)/5_route.sdc $(ECO_PNR_RESULTS)/
	time $(call layout,flow/top/config.mk,$(ECO_PNR),do-6_final.sdc do-6_report do-gds)
	cp $(ECO_PNR_RESULTS)/6_final.odb $(ECO)/final/hist_top.odb
	cp $(ECO_PNR_RESULTS)/6_final.v $(ECO)/final/hist_top.v
	cp $(ECO_PNR_RESULTS)/6_final.gds $(ECO)/final/hist_top.gds
	$(MAKE) --no-print-directory report-routed-top STAGE=final TOP=$(ECO) REPORT_NET_PREFIX=eco_hot_ REPORT_LIMITS_FAIL=1
	$(MAKE) --no-print-directory report-routed-top STAGE=final REPORT_MODE=shift TOP=$(ECO) REPORT_NET_PREFIX=eco_hot_ REPORT_LIMITS_FAIL=1
	cp $(ECO_PNR_RESULTS)/6_final.def $@.tmp
	mv $@.tmp $@

handoff-eco: $(ECO)/final/hist_top.def
	$(MAKE) --no-print-directory handoff HANDOFF=build/handoff_eco_hot HANDOFF_TOP_FINAL=$(ECO)/final

# The ECO's bench on the patched RTL, and its new test on the base RTL,
# where it must fail
eco-bench:
	scripts/eco_bench.sh

eco-bench-base:
	! scripts/eco_bench.sh --base > build/eco/base_run.log 2>&1
	grep "BENCH FAIL test=hot_irq" build/eco/base_fail.log
	@echo "eco-bench-base: the hot_irq test fails on the base RTL"

# -----------------------------------------------------------------------------
# Early sign-off of constraints, each level in its own folder
# -----------------------------------------------------------------------------
early-part: $(PART)/place/placed.def
	signoff run signoff/hist_part.toml --early $(PART)/place/placed.def 2>&1 | tee $(PART)/early.log

early-top: $(TOP)/synth/hist_top.v
	signoff run signoff/hist_top.toml --early $(TOP)/synth/hist_top.v 2>&1 | tee $(TOP)/early.log

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
CHECK_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEF)

check-floorplan:
	python3 scripts/check_floorplan.py --def $(PART)/place/placed.def --config flow/part/config.mk \
	  --plan $(PART)/floorplan/floorplan.json --chains $(PART)/place/scan_chains.rpt --lef $(CHECK_LEFS)
	if [ -f $(TOP)/place/placed.def ]; then \
	  python3 scripts/check_floorplan.py --def $(TOP)/place/placed.def --config flow/top/config.mk \
	    --plan $(TOP)/floorplan/floorplan.json --chains $(TOP)/place/scan_chains.rpt \
	    --lef $(CHECK_LEFS) $(PART)/views/hist_part.lef; fi

# The partition through global placement, failing on any finding of the
# stage's checks or on an SDC name that matches nothing.
ci-flow: $(PART)/place/global.def
	$(MAKE) --no-print-directory report-part STAGE=global
	! grep -E "not found|STA-0(36[0-9]|45[0-9])" $(PART)/reports/global.log
	if [ -s $(PART)/reports/global/checks.rpt ]; then cat $(PART)/reports/global/checks.rpt; exit 1; fi
	python3 scripts/check_floorplan.py --def $(PART)/place/global.def --config flow/part/config.mk \
	  --plan $(PART)/floorplan/floorplan.json --chains $(PART)/place/scan_chains.rpt --lef $(CHECK_LEFS) \
	  --global-placement

# -----------------------------------------------------------------------------
# Model, bench and tests
# -----------------------------------------------------------------------------
SIGNOFF_OUT := build/signoff

# Murphi models of the bank path (outside CI: apt package rumur)
model:
	model/murphi/run.sh

# Every bench run, the full set, outside sign-off
bench:
	scripts/run_bench.sh

# Reference model against its hand-worked cases, and the committed cases
# against their generator
test: unit-bin unit-bank unit-gap-end
	python3 -m pytest -q tests/test_model.py
	python3 model/gen_cases.py --check

# The bin unit's range, bin and word for every time against windows above
# and below the limit, at each width and height code; then the same bench on
# a copy whose range test lets a late window fold early times in (the
# mutant that the top's bench leaves), which it must fail.
.PHONY: unit-bin
unit-bin:
	tests/unit/run_bin_unit.sh 1
	mkdir -p build/unit
	sed "s/2'd2:    in_range = !diff\[12\] \&\& !diff\[11\];/2'd2:    in_range = !diff[11];/" \
	  rtl/part/hist_bin_unit.sv > build/unit/hist_bin_unit_fold.sv
	! cmp -s rtl/part/hist_bin_unit.sv build/unit/hist_bin_unit_fold.sv
	! tests/unit/run_bin_unit.sh 1 build/unit/hist_bin_unit_fold.sv > build/unit/bin_unit_fold.log 2>&1
	grep -q "^FAIL" build/unit/bin_unit_fold.log
	sed "s/      default: in_range = !diff\[12\];/      default: in_range = 1'b1;/" \
	  rtl/part/hist_bin_unit.sv > build/unit/hist_bin_unit_wide.sv
	! cmp -s rtl/part/hist_bin_unit.sv build/unit/hist_bin_unit_wide.sv
	! tests/unit/run_bin_unit.sh 1 build/unit/hist_bin_unit_wide.sv > build/unit/bin_unit_wide.log 2>&1
	grep -q "^FAIL" build/unit/bin_unit_wide.log
	@echo "unit-bin: the bench passes on the design and fails on the folded and widened copies"

# The bank path (merge, staging, bank) under random traffic against its own
# model at the design's four staging entries; then the same bench on a copy
# whose staging drops bit 3 of the low increment that it sends (a mutant
# that the top's bench leaves), which it must fail.
.PHONY: unit-bank
unit-bank:
	tests/unit/run_bank_path.sh 4 1
	mkdir -p build/unit
	sed "s/op_inc_lo <= \(sweep\|head\)_cnt_lo;/op_inc_lo <= \1_cnt_lo \& 8'hf7;/" \
	  rtl/part/hist_staging.sv > build/unit/hist_staging_bit3.sv
	test $$(diff rtl/part/hist_staging.sv build/unit/hist_staging_bit3.sv | grep -c '^>') -eq 2
	! tests/unit/run_bank_path.sh 4 1 build/unit/hist_staging_bit3.sv > build/unit/bank_path_bit3.log 2>&1
	grep -q "FAIL: [0-9]* errors" build/unit/bank_path_bit3.log
	@echo "unit-bank: the bench passes on the design and fails on the copy without bit 3"

# Slots sampled at the gap end and the next edge, with the shape, bin width,
# region column and masks that change there, checked at the partition's
# ports
.PHONY: unit-gap-end
unit-gap-end:
	tests/unit/run_part_gap_end.sh

# Sign-off groups that need only the sources, one output folder each
.PHONY: ci ci-design-part ci-design-top
ci-design-part:
	signoff run signoff/hist_part.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_part

ci-design-top:
	signoff run signoff/hist_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_top

# Continuous integration: lock, design, bench, coverage and mutants at both
# levels side by side with the ECO's bench on the patched RTL, the model
# tests, the partition through global
# placement with its floorplan check, the equivalence of that netlist with
# the RTL, and the early sign-off of both levels
ci: test
	$(MAKE) --no-print-directory -j3 ci-design-part ci-design-top eco-bench
	$(MAKE) --no-print-directory ci-flow equivalence-part early-part
	$(MAKE) --no-print-directory early-top PART_VIEWS_FROM=placed
	@echo "ci: every step passed"

# -----------------------------------------------------------------------------
# Own checks: reset X check, scan shift, clock nets, flat timing, targets
# -----------------------------------------------------------------------------
# The base top by default; own-checks-eco points them at the ECO'd top
OWN_WORK       ?= build
TOP_SIGNOFF    ?= build/signoff/hist_top
TOP_CHAINS     ?= $(TOP)/place/scan_chains.rpt
TARGETS_ONLY   ?=
PART_FINAL_V   ?= build/signoff/hist_part/layout/final.v
TOP_FINAL_V    ?= $(TOP_SIGNOFF)/layout/final.v
PART_FINAL_DEF ?= $(PART)/final/hist_part.def
TOP_FINAL_DEF  ?= $(TOP)/final/hist_top.def
PART_LEF       := $(PART)/views/hist_part.lef
TECH_LEF       := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF       := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
# Flat timing: the router's session takes about half a minute for the whole block, sta about eight
FLAT_STA       ?= sta

.PHONY: xcheck scan-part scan-top clock-nets-part clock-nets-top flat-timing handoff-sta \
        antenna-part antenna-top targets own-checks own-checks-self-test

xcheck:
	tools/xcheck.sh

scan-part:
	python3 scripts/scan_shift_sim.py --top hist_part --netlist $(PART_FINAL_V) --work build/scan_sim/hist_part

scan-top:
	python3 scripts/scan_shift_sim.py --top hist_top --netlist $(TOP_FINAL_V) --netlist $(PART_FINAL_V) \
	  --work $(OWN_WORK)/scan_sim/hist_top

clock-nets-part:
	CLOCK_DEF=$(PART_FINAL_DEF) CLOCK_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
	  openroad -exit -no_init -threads 4 scripts/clock_nets.tcl

clock-nets-top:
	CLOCK_DEF=$(TOP_FINAL_DEF) CLOCK_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(PART_LEF)" \
	  openroad -exit -no_init -threads 4 scripts/clock_nets.tcl

flat-timing:
	FLAT_TOP_NETLIST=$(TOP_FINAL_V) FLAT_PART_NETLIST=$(PART_FINAL_V) FLAT_THREADS=4 FLAT_TOP_DIR=$(TOP_SIGNOFF) \
	  FLAT_PATH_DIR=$(OWN_WORK)/flat_timing/paths FLAT_SDC="$(HANDOFF)/constraints/hist_top_%s.sdc" \
	  $(FLAT_STA) -exit -no_init -threads 4 scripts/flat_timing.tcl

# Outline, pin and strap tables of the integration notes, from the hand-off
# LEF views of the named run
FIGURES_RUN ?= release_1_0_1
.PHONY: doc-figures
doc-figures:
	python3 scripts/lef_figures.py --level hist_top --lef build/handoff/hist_top/hist_top.lef \
	  --run $(FIGURES_RUN) --out doc/pins_hist_top.rst
	python3 scripts/lef_figures.py --level hist_part --lef build/handoff/hist_part/hist_part.lef \
	  --run $(FIGURES_RUN) --out doc/pins_hist_part.rst

# The hand-off folder timed alone, against both levels' sign-off reports
handoff-sta:
	sta -exit -no_init scripts/handoff_sta.tcl

# Stricter antenna deck, derived from the kit's; the top's GDS holds the
# partitions' wiring too and takes over half an hour
ANTENNA_PY ?= $(or $(PYTHON_EXE),python3)

antenna-part:
	$(ANTENNA_PY) scripts/check_antenna.py --gds $(PART)/final/hist_part.gds --top hist_part --work build/antenna/hist_part

antenna-top:
	$(ANTENNA_PY) scripts/check_antenna.py --gds $(TOP)/final/hist_top.gds --top hist_top --work $(OWN_WORK)/antenna/hist_top

targets:
	python3 scripts/check_targets.py --part-def $(PART_FINAL_DEF) --top-def $(TOP_FINAL_DEF) $(TARGETS_ONLY) \
	  --part-lef $(PART_LEF) --chains $(PART)/place/scan_chains.rpt --chains $(TOP_CHAINS) \
	  --report build/signoff/hist_part/report.json --report $(TOP_SIGNOFF)/report.json \
	  --spare-group "$(SPARE_KINDS)"

# The port budgets' reference pin as four kinds of session read it on the
# final partition with sign-off's SPEF files (run flow_reference): one
# corner, SPEF first (as sign-off); two corners, SDC first; two corners,
# SPEF first (as the flow); and the tree stage's written SDC, whose pin was
# chosen on the placement estimate. Sign-off's partition run must be there.
PROBE_DIR    := build/reference_probe
PROBE_SPEF   := build/signoff/hist_part/parasitics
PROBE_TIMING := build/signoff/hist_part/timing/func
PROBE_PIN    = $$(grep -m1 -o "reference_pin \[get_pins {[^}]*" $(1) | sed "s/.*{//")
.PHONY: reference-probe
reference-probe:
	mkdir -p $(PROBE_DIR)
	pins="$(call PROBE_PIN,$(PROBE_TIMING)/slow_1p08V_125C/effective.sdc),$(call PROBE_PIN,$(PROBE_TIMING)/fast_1p32V_m40C/effective.sdc),$(call PROBE_PIN,$(PART)/cts/cts.sdc)"; \
	for session in "one spef_first" "two sdc_first" "two spef_first" "two sdc_first $(PART)/cts/cts.sdc"; do \
	  set -- $$session; \
	  PROBE_CORNERS=$$1 PROBE_ORDER=$$2 PROBE_FIRST_SDC=$$3 PROBE_ODB=$(PART)/final/hist_part.odb PROBE_SDC=constraints/hist_part_func.sdc \
	    PROBE_SPEF_SLOW=$(PROBE_SPEF)/slow_1p08V_125C.spef PROBE_SPEF_FAST=$(PROBE_SPEF)/fast_1p32V_m40C.spef \
	    PROBE_FROM="$(PROBE_FROM)" PROBE_INPUT_NS=$(PROBE_INPUT_NS) PROBE_PINS="$$pins" \
	    SLOW_LIB_FILES="$(CELL_SLOW) $(SRAM_SLOW)" FAST_LIB_FILES="$(CELL_FAST) $(SRAM_FAST)" \
	    $(PNR_EXE) -exit -no_init -threads $(THREADS) scripts/reference_probe.tcl > $(PROBE_DIR)/$$1_$$2$${3:+_stage}.log 2>&1 \
	    || { tail -20 $(PROBE_DIR)/$$1_$$2$${3:+_stage}.log; exit 1; }; \
	  grep -H "^probe" $(PROBE_DIR)/$$1_$$2$${3:+_stage}.log; \
	done | tee $(PROBE_DIR)/probe.rpt
	test $$(grep -c "reference arrival" $(PROBE_DIR)/probe.rpt) -eq 4
PROBE_FROM     ?= cfg_win_addr[4]
PROBE_INPUT_NS ?= 3.5

# Complete spare group for the reach check, KIND=COUNT
SPARE_KINDS = $(shell echo $(SPARE_GROUP) | awk '{for (i = 1; i < NF; i += 3) printf "%s=%s ", $$i, $$(i + 2)}')

# Faults on the final layouts, each of which its check must fail: the
# partition without the spares of its north-west quarter (reach), and with
# one clock leaf buffer cut from its tree (the final report's clock arrival)
.PHONY: spares-fault clock-sink-fault layout-faults
spares-fault:
	mkdir -p build/faults
	python3 scripts/check_targets.py --without-spares $(PART_FINAL_DEF) build/faults/hist_part_no_spares.def 0 1250 470 2510
	! python3 scripts/check_targets.py --only spares --part-def build/faults/hist_part_no_spares.def \
	  --top-def $(TOP_FINAL_DEF) --part-lef $(PART_LEF) --spare-group "$(SPARE_KINDS)" > build/faults/spares.log
	grep "FAIL spares: hist_part" build/faults/spares.log
	@echo "spares-fault: the reach check fails without the spares of one region"

clock-sink-fault:
	mkdir -p build/faults
	FAULT_IN=$(PART)/final/hist_part.odb FAULT_OUT=build/faults/hist_part_cut.odb \
	  $(call pnr_script,scripts/clock_sink_fault.tcl,build/faults/clock_cut.log)
	grep "clock_sink_fault.tcl" build/faults/clock_cut.log
	! STAGE_ODB=build/faults/hist_part_cut.odb REPORT_DIR=build/faults/clock_report REPORT_STAGE=final \
	  REPORT_SDC=constraints/hist_part_func.sdc EXTRACT_LEFS="$(PART_EXTRACT_LEFS)" \
	  SLOW_LIB_FILES="$(CELL_SLOW) $(SRAM_SLOW)" FAST_LIB_FILES="$(CELL_FAST) $(SRAM_FAST)" \
	  $(PNR_EXE) -exit -no_init -threads $(THREADS) flow/scripts/report_routed.tcl > build/faults/clock_report.log 2>&1
	grep "no clock arrival" build/faults/clock_report.log
	@echo "clock-sink-fault: the final report fails on sinks without a clock arrival"

layout-faults: spares-fault clock-sink-fault

own-checks: xcheck scan-part scan-top clock-nets-part clock-nets-top flat-timing handoff-sta view-check supply-checks targets \
            antenna-part antenna-top layout-faults

# The own checks on the ECO'd top, with its sign-off netlist, hand-off views
# and GDS, after the ECO's new test has failed on the base RTL. Its chains
# are the base's, since the ECO's registers are on none, and the spare reach
# is a target of the base.
.PHONY: own-checks-eco
own-checks-eco: eco-bench-base
	$(MAKE) --no-print-directory -k scan-top clock-nets-top flat-timing supply-checks antenna-top targets \
	  TOP=$(ECO) TOP_SIGNOFF=build/signoff/hist_top_eco_hot OWN_WORK=build/eco_checks HANDOFF=build/handoff_eco_hot \
	  SUPPLY_DIR=build/eco_checks/supply TOP_CHAINS=$(TOP)/place/scan_chains.rpt \
	  TARGETS_ONLY=--only=utilisation,channels,chains,ir

# Each check judged on made-up good and bad inputs; needs no layout
own-checks-self-test:
	tools/xcheck.sh --self-test
	python3 scripts/scan_shift_sim.py --self-test
	CLOCK_NETS_SELF_TEST=1 openroad -exit -no_init scripts/clock_nets.tcl
	FLAT_SELF_TEST=1 sta -exit -no_init scripts/flat_timing.tcl
	python3 scripts/check_targets.py --self-test
	python3 scripts/lef_figures.py --self-test
	$(MAKE) --no-print-directory supply-self-test
	$(ANTENNA_PY) scripts/check_antenna.py --self-test --work build/antenna/self_test
	$(ANTENNA_PY) scripts/layer_density.py --self-test

# The kit's density rules on each level's GDS as delivered, without metal
# fill. The block leaves fill to the chip, so this fails with the rules that
# the chip's fill must meet (signoff/pending); it is not one of own-checks.
.PHONY: density
density:
	mkdir -p build/density
	-$(ANTENNA_PY) scripts/layer_density.py --gds $(PART)/final/hist_part.gds --csv build/density/hist_part.csv \
	  | tee build/density/hist_part.log
	$(ANTENNA_PY) scripts/layer_density.py --gds $(TOP)/final/hist_top.gds --csv build/density/hist_top.csv \
	  | tee build/density/hist_top.log

include flow/handoff.mk
include flow/supply.mk

# -----------------------------------------------------------------------------
# Graded hand-off views against flat timing
# -----------------------------------------------------------------------------
# Reads build/handoff, so it runs after make handoff. sta times both sides,
# as sign-off does.
.PHONY: view-check
view-check:
	sta -no_init -no_splash -exit -threads $(THREADS) scripts/view_check.tcl

# -----------------------------------------------------------------------------
# Sign-off of both levels
# -----------------------------------------------------------------------------
.PHONY: signoff

# Every level from its sources to GDS, the sign-off command on each, the
# partition first, then the project's own checks. Each step runs even when
# an earlier one fails, and the target fails unless every level ends PASS or
# OPEN and the own checks pass.
# SIGNOFF_FLAGS = --record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff: handoff handoff-eco synth-eco
	-signoff run signoff/hist_part.toml --out build/signoff/hist_part $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff_hist_part.log
	-signoff run signoff/hist_top.toml --out build/signoff/hist_top $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff_hist_top.log
	-signoff run signoff/hist_top_eco_hot.toml --out build/signoff/hist_top_eco_hot $(SIGNOFF_FLAGS) 2>&1 \
	  | tee build/signoff_hist_top_eco_hot.log
	$(MAKE) --no-print-directory -k own-checks
	$(MAKE) --no-print-directory -k own-checks-eco
	grep -H "^SIGNOFF" build/signoff_hist_part.log build/signoff_hist_top.log build/signoff_hist_top_eco_hot.log
	grep -q "^SIGNOFF \(PASS\|OPEN\)" build/signoff_hist_part.log
	grep -q "^SIGNOFF \(PASS\|OPEN\)" build/signoff_hist_top.log
	grep -q "^SIGNOFF \(PASS\|OPEN\)" build/signoff_hist_top_eco_hot.log

# Routed pictures for the README and the run records, written by
# flow/scripts/save_image.tcl from the final layouts
.PHONY: images
images: $(PART)/final/hist_part.def $(TOP)/final/hist_top.def
	mkdir -p build/images/hist_part build/images/hist_top
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(PART)/final/hist_part.def MACRO_LEFS=$(SRAM_LEF) \
	  IMAGE_DIR=build/images/hist_part IMAGE_RESOLUTION=3.0 \
	  openroad -exit -no_init -threads 4 flow/scripts/save_image.tcl > build/images/hist_part.log 2>&1
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(TOP)/final/hist_top.def MACRO_LEFS="$(SRAM_LEF) $(PART)/views/hist_part.lef" \
	  IMAGE_DIR=build/images/hist_top IMAGE_RESOLUTION=5.0 \
	  openroad -exit -no_init -threads 4 flow/scripts/save_image.tcl > build/images/hist_top.log 2>&1
	cp build/images/hist_part/layout.png doc/images/hist_part_routed.png
	cp build/images/hist_top/layout.png doc/images/hist_top_routed.png

clean:
	rm -rf $(PART) $(TOP)

FORCE:
