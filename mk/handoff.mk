# Hand-off views

ifndef HANDOFF_MK
HANDOFF_MK := 1

HANDOFF_DIR := build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_MODES := xgs gpon shift capture
HANDOFF_VIEWS := xgs_slow xgs_typ xgs_fast gpon_slow gpon_typ gpon_fast shift_slow capture_slow
# Read-backs of each mode at each corner, with the kit's cell Liberty and with the one that sign-off reads
HANDOFF_LIBERTIES := kit signoff
# Read-back misses that stay open, as MODE_CORNER_LIBERTY_CHECK, each with its figure and cause in the README and the
# integration notes; the check prints them as OPEN, and fails on every other miss
# Open, at the slow corner with the kit's Liberty (revision 0.1.4, whose cells are 3 to 7% slower than those of the
# revision 0.1.3 that sign-off reads), on layout r57: setup in xgs mode, -0.191 ns from the ingress FIFO's SRAM read
# port into capture_q, which the SRAM's access time leaves to the lead of its clock over the capture registers
HANDOFF_LISTED_MISSES := xgs_slow_kit_setup
export HANDOFF_LISTED_MISSES
HANDOFF_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(foreach lib,$(HANDOFF_LIBERTIES),$(mode)_$(corner)_$(lib))))
HANDOFF_CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)
HANDOFF_PYTHON ?= python3
# Name of the run that made the layout, for the manifest
HANDOFF_RUN ?= unrecorded
# Capacitance of the slow (maximum) and fast (minimum) wire corners against the nominal extraction, as sign-off takes them
HANDOFF_MAX_RC := 1.12
HANDOFF_MIN_RC := 0.88

# handoff_session(script, log, variables): one router session, with its progress lines shown
define handoff_session
@mkdir -p $(HANDOFF_WORK)
@$(3) HANDOFF_DIR=$(HANDOFF_DIR) $(call flow_run,$(1),$(2)); status=$$?; grep '^handoff:' $(2) || true; \
    if [ $$status -ne 0 ]; then echo "handoff: FAIL (exit $$status), see $(2)"; tail -5 $(2); exit 1; fi
endef

# Copy the routed database, its DEF and the merged GDS
$(HANDOFF_DIR)/chapala_tm.odb $(HANDOFF_DIR)/chapala_tm.def: $(HANDOFF_DIR)/chapala_tm.%: $(FINAL_DIR)/chapala_tm.def
	@mkdir -p $(HANDOFF_DIR)
	@cp $(FINAL_DIR)/chapala_tm.$* $@
	@echo "handoff: copied $(FINAL_DIR)/chapala_tm.$*"

$(HANDOFF_DIR)/chapala_tm.gds: $(FINAL_DIR)/chapala_tm.gds
	@mkdir -p $(HANDOFF_DIR)
	@cp $< $@
	@echo "handoff: copied $<"

# Netlists and abstract
HANDOFF_VIEW_FILES := $(addprefix $(HANDOFF_DIR)/,chapala_tm.v chapala_tm_pg.v) $(HANDOFF_WORK)/chapala_tm.raw.lef
$(HANDOFF_VIEW_FILES) &: $(FINAL_DIR)/chapala_tm.def flow/handoff_views.tcl flow/settings.tcl
	$(call handoff_session,flow/handoff_views.tcl,$(HANDOFF_WORK)/views.log,)

# Nominal parasitics: the final layout's own, extracted as sign-off extracts (flow/extract.tcl)
$(HANDOFF_DIR)/chapala_tm_typ.spef: $(FINAL_DIR)/chapala_tm.def
	@mkdir -p $(HANDOFF_DIR)
	@cp $(FINAL_DIR)/chapala_tm.spef $@
	@echo "handoff: copied $(FINAL_DIR)/chapala_tm.spef"

# Abstract with the L outline, free pin channels and the chip's layers left open
$(HANDOFF_DIR)/chapala_tm.lef: $(HANDOFF_WORK)/chapala_tm.raw.lef $(HANDOFF_DIR)/chapala_tm.def scripts/abstract_lef.py scripts/check_lef.py
	@$(HANDOFF_PYTHON) scripts/abstract_lef.py --raw $< --tech $(FLOW_PLATFORM)/lef/sg13g2_tech.lef \
	    --def $(HANDOFF_DIR)/chapala_tm.def --top-layer TopMetal1 --out $@

# Slow and fast parasitics
$(HANDOFF_DIR)/chapala_tm_slow.spef: $(HANDOFF_DIR)/chapala_tm_typ.spef scripts/scale_spef.py
	@$(HANDOFF_PYTHON) scripts/scale_spef.py --input $< --output $@ --factor $(HANDOFF_MAX_RC)
$(HANDOFF_DIR)/chapala_tm_fast.spef: $(HANDOFF_DIR)/chapala_tm_typ.spef scripts/scale_spef.py
	@$(HANDOFF_PYTHON) scripts/scale_spef.py --input $< --output $@ --factor $(HANDOFF_MIN_RC)

# Constraints of each mode with literal arguments, and the slack of the project's own
$(HANDOFF_DIR)/chapala_tm_%.sdc: $(HANDOFF_DIR)/chapala_tm_slow.spef $(HANDOFF_DIR)/chapala_tm_fast.spef \
        $(HANDOFF_DIR)/chapala_tm.odb $(HANDOFF_CONSTRAINTS) flow/handoff_sdc.tcl flow/settings.tcl
	$(call handoff_session,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_$*.log,HANDOFF_MODE=$*)

# Timing view of each mode and corner, each in a session of its own
# handoff_view(mode, corner)
define handoff_view
$(HANDOFF_DIR)/chapala_tm_$(1)_$(2).lib: $(HANDOFF_DIR)/chapala_tm_$(1).sdc $(HANDOFF_DIR)/chapala_tm_$(2).spef \
        $(HANDOFF_DIR)/chapala_tm.odb flow/handoff.tcl flow/settings.tcl
	$$(call handoff_session,flow/handoff.tcl,$(HANDOFF_WORK)/lib_$(1)_$(2).log,HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2))
endef
$(foreach view,$(HANDOFF_VIEWS),$(eval $(call handoff_view,$(word 1,$(subst _, ,$(view))),$(word 2,$(subst _, ,$(view))))))

# Read each written file back with the hand-off netlist and parasitics alone; fail on any negative slack, and with
# the kit's Liberty on any difference from the project's own slack
# handoff_check(mode, corner, liberty)
define handoff_check
$(HANDOFF_WORK)/$(1)_$(2)_$(3).checked: $(HANDOFF_DIR)/chapala_tm_$(1).sdc $(HANDOFF_DIR)/chapala_tm_$(2).spef \
        $(HANDOFF_DIR)/chapala_tm.v flow/handoff_check.tcl flow/settings.tcl
	$$(call handoff_session,flow/handoff_check.tcl,$(HANDOFF_WORK)/check_$(1)_$(2)_$(3).log,HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBERTY=$(3))
	@touch $$@
endef
$(foreach check,$(HANDOFF_CHECKS),$(eval $(call handoff_check,$(word 1,$(subst _, ,$(check))),$(word 2,$(subst _, ,$(check))),$(word 3,$(subst _, ,$(check))))))

# See the read-back fail on the project's own file, which sources a helper, and on one without its uncertainties
$(HANDOFF_WORK)/bad_input.checked: $(HANDOFF_WORK)/xgs_slow_kit.checked
	@echo "handoff: read-back of constraints/xgs.sdc, which must fail"
	@if HANDOFF_SDC=constraints/xgs.sdc HANDOFF_MODE=xgs HANDOFF_CORNER=slow HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(call flow_run,flow/handoff_check.tcl,$(HANDOFF_WORK)/check_project_sdc.log); then \
	    echo "handoff: the read-back passed a file that is not self-contained"; exit 1; fi
	@grep '^handoff:' $(HANDOFF_WORK)/check_project_sdc.log
	@echo "handoff: read-back without clock uncertainty, which must fail"
	@grep -v '^set_clock_uncertainty' $(HANDOFF_DIR)/chapala_tm_xgs.sdc > $(HANDOFF_WORK)/no_uncertainty.sdc
	@if HANDOFF_SDC=$(HANDOFF_WORK)/no_uncertainty.sdc HANDOFF_MODE=xgs HANDOFF_CORNER=slow HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(call flow_run,flow/handoff_check.tcl,$(HANDOFF_WORK)/check_no_uncertainty.log); then \
	    echo "handoff: the read-back passed a file without uncertainty"; exit 1; fi
	@grep '^handoff:' $(HANDOFF_WORK)/check_no_uncertainty.log
	@echo "handoff: read-back with the XGS clock at half its period, which must fail on negative setup slack"
	@sed 's/^\(create_clock -name clk_xgs -period\) [0-9.]*/\1 3.215/' $(HANDOFF_DIR)/chapala_tm_xgs.sdc > $(HANDOFF_WORK)/half_period.sdc
	@if HANDOFF_SDC=$(HANDOFF_WORK)/half_period.sdc HANDOFF_MODE=xgs HANDOFF_CORNER=slow HANDOFF_LIBERTY=signoff \
	    HANDOFF_DIR=$(HANDOFF_DIR) $(call flow_run,flow/handoff_check.tcl,$(HANDOFF_WORK)/check_half_period.log); then \
	    echo "handoff: the read-back passed a clock at half its period"; exit 1; fi
	@grep -q 'negative setup slack' $(HANDOFF_WORK)/check_half_period.log || \
	    { echo "handoff: the half-period read-back failed for another reason"; exit 1; }
	@grep '^handoff: check' $(HANDOFF_WORK)/check_half_period.log | tail -1
	@touch $@

# Abstract against the layout, after the same check has failed on the writer's own abstract
$(HANDOFF_WORK)/lef.checked: $(HANDOFF_DIR)/chapala_tm.lef $(HANDOFF_DIR)/chapala_tm.def scripts/check_lef.py
	@echo "handoff: abstract as the writer left it, which must fail"
	@if $(HANDOFF_PYTHON) scripts/check_lef.py --lef $(HANDOFF_WORK)/chapala_tm.raw.lef --def $(HANDOFF_DIR)/chapala_tm.def --tech $(FLOW_PLATFORM)/lef/sg13g2_tech.lef; then \
	    echo "handoff: the abstract check passed the writer's own abstract"; exit 1; fi
	@$(HANDOFF_PYTHON) scripts/check_lef.py --lef $< --def $(HANDOFF_DIR)/chapala_tm.def --tech $(FLOW_PLATFORM)/lef/sg13g2_tech.lef
	@touch $@

# Manifest of every view
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,chapala_tm.odb chapala_tm.def chapala_tm.gds chapala_tm.lef) $(HANDOFF_VIEW_FILES) \
                 $(foreach corner,slow typ fast,$(HANDOFF_DIR)/chapala_tm_$(corner).spef) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/chapala_tm_$(mode).sdc) \
                 $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/chapala_tm_$(view).lib)
HANDOFF_CHECKED := $(foreach check,$(HANDOFF_CHECKS) bad_input lef,$(HANDOFF_WORK)/$(check).checked)

.PHONY: handoff
handoff: $(HANDOFF_FILES) $(HANDOFF_CHECKED) scripts/handoff_manifest.py
	@$(HANDOFF_PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --run $(HANDOFF_RUN) \
	    --layout-stamp $(FLOW_DIR)/eco.stamp $(foreach check,$(HANDOFF_CHECKS),--check $(HANDOFF_WORK)/check_$(check).log)
	@echo "handoff: database, GDS, abstract, netlists, parasitics, constraints and timing views in $(HANDOFF_DIR)"

endif
