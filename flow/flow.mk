# Layout stages

ifndef FLOW_MK
FLOW_MK := 1

include mk/stage.mk

FLOW_DIR := build/flow
FLOW_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/chapala_tm.v)
FLOW_SDC ?= constraints/xgs.sdc
FLOW_CONSTRAINTS := $(FLOW_SDC) constraints/clocks.tcl constraints/ports.tcl constraints/crossings.tcl
FLOW_SETTINGS := flow/settings.tcl flow/flow.mk tools/pnr_hooks.tcl
export FLOW_NETLIST FLOW_SDC FLOW_DIR

# The tool set-up gives PNR, which runs one script and exits, or else pnr_script(script, log).
# Options of its tree builder beyond OpenROAD's come in FLOW_CTS_OPTIONS, and of its timing repair in FLOW_ECO_REPAIR_OPTIONS.
ifdef PNR
flow_run = $(PNR) $(1) > $(2) 2>&1
else
flow_run = $(call pnr_script,$(1),$(2)) > /dev/null 2>&1
endif
export FLOW_CTS_OPTIONS
IMAGE_TOOL ?= openroad
# Routed wires are extracted by OpenROAD's extractor from the DEF, as sign-off extracts them (flow/extract.tcl)
EXTRACT_TOOL ?= openroad
EXTRACT_VERSION = $(shell $(EXTRACT_TOOL) -version 2>/dev/null)
export EXTRACT_TOOL

# Show each stage's own progress lines, and keep the whole log
# flow_stage(name, script, log)
define flow_stage
@mkdir -p $(FLOW_DIR)/reports
@echo "$(1): running $(2), log in $(3)"
@$(call flow_run,$(2),$(3)); status=$$?; grep -E '^($(1)|scan|floorplan|place|cts|extract):' $(3) || true; \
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

# Timing repair after the tree, in every mode at both corners
MODE_CONSTRAINTS := constraints/xgs.sdc constraints/gpon.sdc constraints/shift.sdc constraints/capture.sdc constraints/clocks.tcl \
                    constraints/ports.tcl constraints/scan_ports.tcl constraints/crossings.tcl
POST_CTS_INPUTS := $(FLOW_DIR)/3_cts.odb $(MODE_CONSTRAINTS) $(FLOW_SETTINGS) flow/post_cts.tcl
$(eval $(call content_stamp,$(FLOW_DIR)/post_cts.stamp,$(POST_CTS_INPUTS),$(PNR_VERSION)))

$(FLOW_DIR)/4_post_cts.odb: $(FLOW_DIR)/post_cts.stamp
	$(call flow_stage,post_cts,flow/post_cts.tcl,$(FLOW_DIR)/post_cts.log)

# Global route, antennas, fill and detailed route
ROUTE_INPUTS := $(FLOW_DIR)/4_post_cts.odb $(MODE_CONSTRAINTS) $(FLOW_SETTINGS) flow/route.tcl $(FLOW_ROUTED_REPAIR)
$(eval $(call content_stamp,$(FLOW_DIR)/route.stamp,$(ROUTE_INPUTS),$(PNR_VERSION)))

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/route.stamp
	$(call flow_stage,route,flow/route.tcl,$(FLOW_DIR)/route.log)

# Capacitance limits, clock phases and the register port's clock delay on the extracted routed layout
FINAL_DIR := $(FLOW_DIR)/final
EXTRACT_INPUTS := flow/extract.tcl scripts/scale_spef.py
FINAL_INPUTS := $(FLOW_DIR)/5_route.odb $(MODE_CONSTRAINTS) $(FLOW_SETTINGS) $(EXTRACT_INPUTS) flow/final.tcl
$(eval $(call content_stamp,$(FLOW_DIR)/final.stamp,$(FINAL_INPUTS),$(PNR_VERSION) $(EXTRACT_VERSION)))

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/final.stamp
	$(call flow_stage,final,flow/final.tcl,$(FLOW_DIR)/final.log)

# Timing ECO on the extracted routed layout: the final database, DEF, netlist and nominal SPEF
ECO_INPUTS := $(FLOW_DIR)/6_final.odb $(MODE_CONSTRAINTS) $(FLOW_SETTINGS) $(EXTRACT_INPUTS) flow/eco.tcl $(FLOW_ECO_HOOKS)
$(eval $(call content_stamp,$(FLOW_DIR)/eco.stamp,$(ECO_INPUTS),$(PNR_VERSION) $(EXTRACT_VERSION) $(FLOW_ECO_REPAIR_OPTIONS)))

$(FINAL_DIR)/chapala_tm.def: $(FLOW_DIR)/eco.stamp
	$(call flow_stage,eco,flow/eco.tcl,$(FLOW_DIR)/eco.log)

# GDS of the routed DEF with the kit's cell and SRAM layouts
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLOW_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
               RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
FLOW_MACRO_LEFS := $(foreach macro,$(FLOW_MACROS),$(firstword $(wildcard $(FLOW_PLATFORM)/lef/$(macro).lef) \
                   $(FLOW_KIT)/sg13g2_sram/lef/$(macro).lef))
FINAL_LEFS := $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef $(FLOW_MACRO_LEFS)
FINAL_GDS := $(FLOW_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
             $(foreach macro,$(FLOW_MACROS),$(FLOW_KIT)/sg13g2_sram/gds/$(macro).gds)

# TopMetal2 (134) and TopVia2 (133) belong to the chip
GDS_INPUTS := $(FINAL_DIR)/chapala_tm.def flow/merge_gds.py $(FINAL_LEFS) $(FINAL_GDS)
$(eval $(call content_stamp,$(FLOW_DIR)/gds.stamp,$(GDS_INPUTS),$(GDS_PYTHON)))

$(FINAL_DIR)/chapala_tm.gds: $(FLOW_DIR)/gds.stamp
	@echo "gds: merging $(FINAL_DIR)/chapala_tm.def with the cell and SRAM layouts, log in $(FLOW_DIR)/gds.log"
	@$(GDS_PYTHON) flow/merge_gds.py --def $(FINAL_DIR)/chapala_tm.def $(foreach lef,$(FINAL_LEFS),--lef $(lef)) \
	    $(foreach gds,$(FINAL_GDS),--gds $(gds)) --map $(FLOW_PLATFORM)/sg13g2.map --top chapala_tm \
	    --forbid 133 --forbid 134 --out $@.new > $(FLOW_DIR)/gds.log 2>&1; status=$$?; grep '^gds:' $(FLOW_DIR)/gds.log; \
	    if [ $$status -ne 0 ]; then echo "gds: FAIL (exit $$status), see $(FLOW_DIR)/gds.log"; rm -f $@.new; exit 1; fi
	@mv $@.new $@

.PHONY: floorplan place cts post-cts route final check-floorplan clock-report layout-image
floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(FLOW_DIR)/2_place.odb
cts: $(FLOW_DIR)/3_cts.odb
post-cts: $(FLOW_DIR)/4_post_cts.odb
route: $(FLOW_DIR)/5_route.odb
final: $(FINAL_DIR)/chapala_tm.def $(FINAL_DIR)/chapala_tm.gds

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
