# Own checks on the routed layout
# Kept apart from flow/flow.mk, which every flow stage takes as an input.

ifndef LAYOUT_CHECKS_MK
LAYOUT_CHECKS_MK := 1

.PHONY: clock-report-routed check-top-metal layout-image-routed check-names-final

# Core clock insertion, skew and phases on the final database with its extracted parasitics
clock-report-routed: $(FINAL_DIR)/chapala_tm.def
	@CLOCK_DB=$(FINAL_DIR)/chapala_tm.odb CLOCK_SPEF=$(FINAL_DIR)/chapala_tm.spef \
	    $(call flow_run,scripts/clock_report.tcl,$(FLOW_DIR)/reports/clock_report_routed.log); \
	    status=$$?; grep '^clock:' $(FLOW_DIR)/reports/clock_report_routed.log || true; \
	    if [ $$status -ne 0 ]; then echo "clock: routed report FAIL (exit $$status)"; exit 1; fi

# No shape on TopVia2 or TopMetal2 in the final GDS, after the same check has failed on a sample that has one
check-top-metal: $(FINAL_DIR)/chapala_tm.gds scripts/check_top_metal.py
	@mkdir -p $(FLOW_DIR)/reports
	@$(GDS_PYTHON) scripts/check_top_metal.py --gds $(FLOW_DIR)/reports/top_metal_bad.gds --top sample --write-sample bad
	@if $(GDS_PYTHON) scripts/check_top_metal.py --gds $(FLOW_DIR)/reports/top_metal_bad.gds --top sample; then \
	    echo "top metal: the check passed a sample with a TopMetal2 shape"; exit 1; fi
	@$(GDS_PYTHON) scripts/check_top_metal.py --gds $(FLOW_DIR)/reports/top_metal_clean.gds --top sample --write-sample clean
	@$(GDS_PYTHON) scripts/check_top_metal.py --gds $(FLOW_DIR)/reports/top_metal_clean.gds --top sample
	@$(GDS_PYTHON) scripts/check_top_metal.py --gds $< --top chapala_tm

# Picture of the routed layout for the README: cells, macros, pins and supply straps
ROUTED_IMAGE ?= $(FLOW_DIR)/reports/routed.png
layout-image-routed: $(FINAL_DIR)/chapala_tm.def
	@mkdir -p $(FLOW_DIR)/reports
	@IMAGE_DEF=$< IMAGE_PNG=$(ROUTED_IMAGE) IMAGE_ROUTED=1 IMAGE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	    $(IMAGE_TOOL) -exit scripts/layout_image.tcl > $(FLOW_DIR)/reports/layout_image_routed.log 2>&1 || \
	    { echo "image: FAIL, see $(FLOW_DIR)/reports/layout_image_routed.log"; exit 1; }
	@grep '^image:' $(FLOW_DIR)/reports/layout_image_routed.log

# The final netlist proved equal to the RTL, registers in pairs, with the tree's copies of the slot clock gates
.PHONY: eq-final
eq-final: $(FINAL_DIR)/chapala_tm.def
	@$(MAKE) --no-print-directory eq EQ_NETLIST=$(FINAL_DIR)/chapala_tm.v EQ_DIR=build/eq_final EQ_CLONED_GATES=1

# Register names of the final netlist against the RTL's, after scan, the tree and every repair
check-names-final: $(FINAL_DIR)/chapala_tm.def
	@$(MAKE) --no-print-directory check-names NAMES_NETLIST=$(FINAL_DIR)/chapala_tm.v

endif
