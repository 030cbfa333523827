# Layout stages

ifndef FLOW_MK
FLOW_MK := 1

include mk/stage.mk

FLOW_DIR := build/flow
FLOW_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/chapala_tm.v)
FLOW_SDC ?= constraints/xgs.sdc
FLOW_CONSTRAINTS := $(FLOW_SDC) constraints/clocks.tcl constraints/ports.tcl constraints/crossings.tcl
FLOW_SETTINGS := flow/settings.tcl flow/flow.mk
export FLOW_NETLIST FLOW_SDC FLOW_DIR

# The tool set-up gives PNR, which runs one script and exits, or else pnr_script(script, log).
# Options of its tree builder beyond OpenROAD's come in FLOW_CTS_OPTIONS.
ifdef PNR
flow_run = $(PNR) $(1) > $(2) 2>&1
else
flow_run = $(call pnr_script,$(1),$(2)) > /dev/null 2>&1
endif
export FLOW_CTS_OPTIONS
IMAGE_TOOL ?= openroad

# Show each stage's own progress lines, and keep the whole log
# flow_stage(name, script, log)
define flow_stage
@mkdir -p $(FLOW_DIR)/reports
@echo "$(1): running $(2), log in $(3)"
@$(call flow_run,$(2),$(3)); status=$$?; grep -E '^($(1)|scan|floorplan|place|cts):' $(3) || true; \
    if [ $$status -ne 0 ]; then echo "$(1): FAIL (exit $$status), see $(3)"; tail -5 $(3); exit 1; fi
endef

# Floorplan, scan flip-flops and grid
FLOORPLAN_INPUTS := $(FLOW_NETLIST) $(FLOW_CONSTRAINTS) $(FLOW_SETTINGS) flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl
$(eval $(call content_stamp,$(FLOW_DIR)/floorplan.stamp,$(FLOORPLAN_INPUTS),$(PNR_VERSION)))

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	$(call flow_stage,floorplan,flow/floorplan.tcl,$(FLOW_DIR)/floorplan.log)

# Placement and scan stitching
PLACE_INPUTS := $(FLOW_DIR)/1_floorplan.odb $(FLOW_CONSTRAINTS) $(FLOW_SETTINGS) flow/place.tcl flow/scan.tcl
$(eval $(call content_stamp,$(FLOW_DIR)/place.stamp,$(PLACE_INPUTS),$(PNR_VERSION)))

$(FLOW_DIR)/2_place.odb: $(FLOW_DIR)/place.stamp
	$(call flow_stage,place,flow/place.tcl,$(FLOW_DIR)/place.log)

# Clock trunk and tree
CTS_INPUTS := $(FLOW_DIR)/2_place.odb $(FLOW_CONSTRAINTS) $(FLOW_SETTINGS) flow/cts.tcl
$(eval $(call content_stamp,$(FLOW_DIR)/cts.stamp,$(CTS_INPUTS),$(PNR_VERSION) $(FLOW_CTS_OPTIONS)))

$(FLOW_DIR)/3_cts.odb: $(FLOW_DIR)/cts.stamp
	$(call flow_stage,cts,flow/cts.tcl,$(FLOW_DIR)/cts.log)

.PHONY: floorplan place cts check-floorplan clock-report layout-image
floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(FLOW_DIR)/2_place.odb
cts: $(FLOW_DIR)/3_cts.odb

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_DIR)/2_place.odb
	@CHECK_DB=$(FLOW_DIR)/2_place.odb $(call flow_run,scripts/check_floorplan.tcl,$(FLOW_DIR)/reports/check_floorplan.log); \
	    status=$$?; grep '^check:' $(FLOW_DIR)/reports/check_floorplan.log || true; \
	    if [ $$status -ne 0 ]; then echo "check: floorplan FAIL (exit $$status)"; exit 1; fi

# Core clock insertion and skew on the trial tree
clock-report: $(FLOW_DIR)/3_cts.odb
	@CLOCK_DB=$(FLOW_DIR)/3_cts.odb $(call flow_run,scripts/clock_report.tcl,$(FLOW_DIR)/reports/clock_report.log); \
	    status=$$?; grep '^clock:' $(FLOW_DIR)/reports/clock_report.log || true; \
	    if [ $$status -ne 0 ]; then echo "clock: report FAIL (exit $$status)"; exit 1; fi

# Picture of the placed design
layout-image: $(FLOW_DIR)/2_place.odb
	@IMAGE_DEF=$(FLOW_DIR)/2_place.def IMAGE_PNG=$(FLOW_DIR)/reports/placed.png QT_QPA_PLATFORM=offscreen \
	    $(IMAGE_TOOL) -exit scripts/layout_image.tcl > $(FLOW_DIR)/reports/layout_image.log 2>&1 || \
	    { echo "image: FAIL, see $(FLOW_DIR)/reports/layout_image.log"; exit 1; }
	@grep '^image:' $(FLOW_DIR)/reports/layout_image.log

endif
