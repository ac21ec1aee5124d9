# -----------------------------------------------------------------------------
# tools.mk : recipes that run gatesyn, laypnr, eqcheck and poppy
# -----------------------------------------------------------------------------
THREADS      ?= 8
comma        := ,
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PNR_EXE      := $(shell command -v laypnr)

# -----------------------------------------------------------------------------
# Synthesis: $(call synthesize,TOP,OUT,SDC,MACRO_LIBS,MACRO_LEFS,BOXES,JSON)
# -----------------------------------------------------------------------------
define synthesize
	mkdir -p $(2)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) SYNTH_CLOCK_GATING=$(SYNTH_CLOCK_GATING_$(1)) \
	  SYNTH_CLOCK_GATE_MAX_BITS=$(SYNTH_CLOCK_GATE_MAX_BITS) \
	  gatesyn tools/synth.tcl $(1) $(2) $(3) "$(4)" "$(5)" "$(6)" \
	  $$(jq -r '.files[]' $(7)) > $(2)/synth.log 2>&1 || (tail -30 $(2)/synth.log; exit 1)
	grep -E "FLOW-040|FLOW-042|SEQ-011|^cells|^area|^worst" $(2)/synth.log
endef

# -----------------------------------------------------------------------------
# Layout flow stages: $(call layout,CONFIG,WORK,TARGETS..)
# -----------------------------------------------------------------------------
define layout
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(1) \
	  WORK_HOME=$(2) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) $(3)
endef

# A script in the router's session: $(call pnr_script,SCRIPT,LOG)
define pnr_script
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 $(PNR_EXE) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1 || (tail -30 $(2); exit 1)
endef

# -----------------------------------------------------------------------------
# Equivalence: $(call equivalence,TOP,DIR,NETLIST,STAGES,CLOCK,JSON,MACRO_LIBS,RESET)
# -----------------------------------------------------------------------------
# eqcheck wants its inputs one folder below its working folder, and the scan
# outputs off both sides; scan_en is held at 0. The reference holds x where
# the RTL leaves a value open, so those bits may take any value. Where
# gatesyn inferred clock gates (SYNTH_CLOCK_GATING_TOP = 1), its hints go in
# beside the stages, the gates stand for enables, and test_mode is held at 0
# as well: the scan swap joins their test enables to test_mode, which opens
# every gate, and the scan shift simulation covers that mode.
EQ_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(7)

define equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	cd $(2) && gatesyn ref --top $(1) $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o in/ref.v --findings in/ref.found $$(jq -r '.files[] | "$(CURDIR)/" + .' $(CURDIR)/$(6)) > ref.log 2>&1
	python3 flow/scripts/drop_port.py $(3) scan_out $(2)/in/net.v
	cp -r $(4) $(2)/in/stages
	$(if $(filter 1,$(SYNTH_CLOCK_GATING_$(1))),cp -r $(dir $(4))hints $(2)/in/hints)
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(1)" \
	  "verilog_design2_top: $(1)" \
	  "liberty_files: ['$(subst $(eval) ,'$(comma) ',$(strip $(EQ_LIBS)))']" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: ['$(5)']" \
	  "reset: {$(8): 0}" \
	  "reset_cycles: 2" \
	  $(if $(filter 1,$(SYNTH_CLOCK_GATING_$(1))),"constants: {scan_en: 0$(comma) test_mode: 0}","constants: {scan_en: 0}") \
	  $(if $(filter 1,$(SYNTH_CLOCK_GATING_$(1))),"hints: ['in/stages'$(comma) 'in/hints']","hints: ['in/stages']") \
	  $(if $(filter 1,$(SYNTH_CLOCK_GATING_$(1))),"clock_gates: as_enables") \
	  "budget_wall_s: 3600" \
	  "threads: $(THREADS)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(2)/job.yaml
	cd $$(realpath $(2)) && eqcheck --config job.yaml
endef

# -----------------------------------------------------------------------------
# Simulation: $(call simulate,FILELIST,TOP,SEED)
# -----------------------------------------------------------------------------
define simulate
	poppy sim -f $(1) --top $(2) --seed $(3)
endef
