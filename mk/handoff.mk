# Hand-off views: abstract, Liberty for each rate mode and corner, and copies of the final views
ifndef HANDOFF_MK
HANDOFF_MK := 1

HANDOFF_DIR := build/handoff
HANDOFF_LIBS := $(foreach mode,xgs gpon,$(foreach corner,slow fast,$(HANDOFF_DIR)/chapala_tm_$(mode)_$(corner).lib))

$(HANDOFF_DIR)/chapala_tm_%.lib: $(FINAL_DIR)/chapala_tm.def flow/handoff.tcl
	@mkdir -p $(HANDOFF_DIR)
	@echo "handoff: timing view $*"
	@HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(call flow_run,flow/handoff.tcl,$(HANDOFF_DIR)/$*.log) || { echo "handoff: FAIL, see $(HANDOFF_DIR)/$*.log"; exit 1; }

.PHONY: handoff
handoff: $(HANDOFF_LIBS) $(FINAL_DIR)/chapala_tm.gds
	@cp $(FINAL_DIR)/chapala_tm.gds $(FINAL_DIR)/chapala_tm.v $(FINAL_DIR)/chapala_tm.spef $(HANDOFF_DIR)/
	@cp constraints/*.sdc constraints/*.tcl $(HANDOFF_DIR)/
	@test -s $(HANDOFF_DIR)/chapala_tm.lef || { echo "handoff: no abstract"; exit 1; }
	@echo "handoff: GDS, LEF, Liberty for each rate mode and corner, netlist, SPEF and SDC in $(HANDOFF_DIR)"

endif
