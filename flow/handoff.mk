# -----------------------------------------------------------------------------
# handoff.mk : hand-off views of both levels
# -----------------------------------------------------------------------------
HANDOFF := build/handoff

.PHONY: handoff
handoff: $(PART)/final/hist_part.def $(PART)/views/hist_part.lef $(TOP)/final/hist_top.def
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/hist_part $(HANDOFF)/hist_top $(HANDOFF)/constraints
	cp $(PART)/final/hist_part.gds $(PART)/final/hist_part.v $(PART)/final/hist_part.def $(HANDOFF)/hist_part/
	cp $(PART_PNR_RESULTS)/6_final.spef $(HANDOFF)/hist_part/hist_part.spef
	cp $(PART)/views/hist_part.lef $(PART)/views/hist_part_*.lib $(HANDOFF)/hist_part/
	cp $(TOP)/final/hist_top.gds $(TOP)/final/hist_top.v $(TOP)/final/hist_top.def $(HANDOFF)/hist_top/
	cp $(TOP_PNR_RESULTS)/6_final.spef $(HANDOFF)/hist_top/hist_top.spef
	cp constraints/*.sdc constraints/grade.tcl $(HANDOFF)/constraints/
	ls -R $(HANDOFF)

