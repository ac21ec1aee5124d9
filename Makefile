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
CELL_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_TYP  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

FLOW_SCRIPTS := $(wildcard flow/scripts/*.tcl flow/scripts/*.py)
CONSTRAINTS  := $(wildcard constraints/*.sdc constraints/*.tcl)

.PHONY: all synth-part place-part global-part detail-part views-part eqcheck-part \
        synth-top place-top global-top detail-top early-part early-top ci-flow \
        check-floorplan model bench test clean FORCE
all: place-part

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
	$(call stamp,$@,$(PART_JSON) $(PART_RTL) tools/synth.tcl $(CONSTRAINTS))

$(PART)/synth/hist_part.v: $(PART)/stamps/synth.sum
	$(call synthesize,hist_part,$(PART)/synth,constraints/hist_part_func.sdc,$(SRAM_SLOW),$(SRAM_LEF),,$(PART_JSON))

# -----------------------------------------------------------------------------
# Partition: floorplan and global placement
# -----------------------------------------------------------------------------
PART_RESULTS := $(PART)/orfs/results/ihp-sg13g2/hist_part/base
PART_LOGS    := $(PART)/orfs/logs/ihp-sg13g2/hist_part/base

place-part: $(PART)/place/placed.def
global-part: $(PART)/place/global.def

$(PART)/stamps/global.sum: FORCE
	$(call stamp,$@,$(PART)/synth/hist_part.v flow/part/config.mk $(FLOW_SCRIPTS) $(CONSTRAINTS))

$(PART)/place/global.def: $(PART)/stamps/global.sum
	python3 flow/scripts/floorplan.py --level part --top hist_part --netlist $(PART)/synth/hist_part.v \
	  --liberty $(CELL_SLOW) --sram-lef $(SRAM_LEF) --out $(PART)/floorplan
	rm -rf $(PART)/orfs $(PART)/place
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
# Partition: timing views of the placed layout, one corner a session
# -----------------------------------------------------------------------------
views-part: $(PART)/views/hist_part.lef

$(PART)/views/hist_part.lef: $(PART)/place/placed.def
	mkdir -p $(PART)/views
	for corner in slow typ fast; do \
	  case $$corner in \
	    slow) libs="$(CELL_SLOW) $(SRAM_SLOW)";; \
	    typ)  libs="$(CELL_TYP) $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib";; \
	    fast) libs="$(CELL_FAST) $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib";; \
	  esac; \
	  STAGE_ODB=$(PART)/place/placed.odb VIEW_LIBS="$$libs" VIEW_CORNER=$$corner VIEW_DIR=$(PART)/views \
	    $(call pnr_script,flow/scripts/write_views.tcl,$(PART)/views/$$corner.log); \
	done

# -----------------------------------------------------------------------------
# Partition: equivalence of the placed netlist with the RTL
# -----------------------------------------------------------------------------
eqcheck-part: $(PART)/place/placed.def
	$(call equivalence,hist_part,$(PART)/equivalence,$(PART)/place/placed.v,$(PART)/synth/stages,clk,$(PART_JSON),$(SRAM_SLOW),rst_n)

# -----------------------------------------------------------------------------
# Top: synthesis with the partition as a placed macro
# -----------------------------------------------------------------------------
TOP_RTL    := $(shell jq -r '.files[]' $(TOP_JSON) 2>/dev/null)
TOP_RESULTS := $(TOP)/orfs/results/ihp-sg13g2/hist_top/base

synth-top: $(TOP)/synth/hist_top.v

$(TOP)/stamps/synth.sum: FORCE
	$(call stamp,$@,$(TOP_JSON) $(TOP_RTL) tools/synth.tcl $(CONSTRAINTS) $(wildcard $(PART)/views/hist_part_slow.lib))

$(TOP)/synth/hist_top.v: $(TOP)/stamps/synth.sum
	$(call synthesize,hist_top,$(TOP)/synth,constraints/hist_top_func.sdc,$(SRAM_SLOW) $(PART)/views/hist_part_slow.lib,$(SRAM_LEF) $(PART)/views/hist_part.lef,hist_part,$(TOP_JSON))

# -----------------------------------------------------------------------------
# Top: floorplan, global and detailed placement
# -----------------------------------------------------------------------------
place-top: $(TOP)/place/placed.def
global-top: $(TOP)/place/global.def

$(TOP)/stamps/global.sum: FORCE
	$(call stamp,$@,$(TOP)/synth/hist_top.v $(PART)/views/hist_part.lef flow/top/config.mk $(FLOW_SCRIPTS) $(CONSTRAINTS))

$(TOP)/place/global.def: $(TOP)/stamps/global.sum
	python3 flow/scripts/floorplan.py --level top --top hist_top --netlist $(TOP)/synth/hist_top.v \
	  --liberty $(CELL_SLOW) --sram-lef $(SRAM_LEF) --part-lef $(PART)/views/hist_part.lef --out $(TOP)/floorplan
	rm -rf $(TOP)/orfs $(TOP)/place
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
test:
	python3 -m pytest -q tests/test_model.py
	python3 model/gen_cases.py --check

# Sign-off groups that need only the sources, one output folder each
.PHONY: ci ci-design-part ci-design-top
ci-design-part:
	signoff run signoff/hist_part.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_part

ci-design-top:
	signoff run signoff/hist_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_top

# Continuous integration: lock, design and bench at both levels, the model
# tests, the partition through global placement with its floorplan check,
# the equivalence of that netlist with the RTL, and the early sign-off of
# both levels
ci: test ci-design-part ci-design-top ci-flow eqcheck-part early-part early-top
	@echo "ci: every step passed"

# -----------------------------------------------------------------------------
# Own checks: reset X check, scan shift, clock nets, flat timing, targets
# -----------------------------------------------------------------------------
PART_FINAL_V   ?= build/signoff/hist_part/layout/final.v
TOP_FINAL_V    ?= build/signoff/hist_top/layout/final.v
PART_FINAL_DEF ?= $(PART)/final/hist_part.def
TOP_FINAL_DEF  ?= $(TOP)/final/hist_top.def
PART_LEF       := $(PART)/views/hist_part.lef
TECH_LEF       := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF       := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
# Flat timing: the router's session takes about half a minute for the whole block, sta about eight
FLAT_STA       ?= $(PNR_EXE)

.PHONY: xcheck scan-part scan-top clock-nets-part clock-nets-top flat-timing \
        targets own-checks own-checks-self-test

xcheck:
	tools/xcheck.sh

scan-part:
	python3 scripts/scan_shift_sim.py --top hist_part --netlist $(PART_FINAL_V) --work build/scan_sim/hist_part

scan-top:
	python3 scripts/scan_shift_sim.py --top hist_top --netlist $(TOP_FINAL_V) --netlist $(PART_FINAL_V) \
	  --work build/scan_sim/hist_top

clock-nets-part:
	CLOCK_DEF=$(PART_FINAL_DEF) CLOCK_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
	  openroad -exit -no_init -threads 4 scripts/clock_nets.tcl

clock-nets-top:
	CLOCK_DEF=$(TOP_FINAL_DEF) CLOCK_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(PART_LEF)" \
	  openroad -exit -no_init -threads 4 scripts/clock_nets.tcl

flat-timing:
	FLAT_TOP_NETLIST=$(TOP_FINAL_V) FLAT_PART_NETLIST=$(PART_FINAL_V) FLAT_THREADS=4 \
	  $(FLAT_STA) -exit -no_init -threads 4 scripts/flat_timing.tcl

targets:
	python3 scripts/check_targets.py --part-def $(PART_FINAL_DEF) --top-def $(TOP_FINAL_DEF) \
	  --part-lef $(PART_LEF) --chains $(PART)/place/scan_chains.rpt --chains $(TOP)/place/scan_chains.rpt \
	  --report build/signoff/hist_part/report.json --report build/signoff/hist_top/report.json

own-checks: xcheck scan-part scan-top clock-nets-part clock-nets-top flat-timing targets

# Each check judged on made-up good and bad inputs; needs no layout
own-checks-self-test:
	tools/xcheck.sh --self-test
	python3 scripts/scan_shift_sim.py --self-test
	CLOCK_NETS_SELF_TEST=1 openroad -exit -no_init scripts/clock_nets.tcl
	FLAT_SELF_TEST=1 sta -exit -no_init scripts/flat_timing.tcl
	python3 scripts/check_targets.py --self-test
clean:
	rm -rf $(PART) $(TOP)

FORCE:
