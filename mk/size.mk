# Size by unit

ifndef SIZE_MK
SIZE_MK := 1

include tools/tools.mk
include mk/stage.mk
include mk/synth.mk

SIZE_DIR := build/synth_units
SIZE_REPORT := $(SIZE_DIR)/cell_count.txt
SIZE_INPUTS := $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_CONSTRAINTS) $(SYNTH_UNITS_SCRIPT) tools/tools.mk mk/size.mk
# Largest difference of cells or area between the unit sums and the flat netlist, in percent
SIZE_LIMIT_PERCENT := 5

$(eval $(call content_stamp,$(SIZE_DIR)/inputs.stamp,$(SIZE_INPUTS),$(SYNTH_VERSION) $(SYNTH_PARAMETERS)))

# Synthesize with the units kept, for the report only; the layout reads the flat netlist
$(SIZE_REPORT): SHELL := /bin/bash
$(SIZE_REPORT): .SHELLFLAGS := -o pipefail -ec
$(SIZE_REPORT): $(SIZE_DIR)/inputs.stamp
	@echo "size: $(DESIGN_TOP) with its units kept, against $(SYNTH_SDC)"
	@rm -f $@
	@$(call synth_units,$(DESIGN_TOP),$(RTL_FILES),$(RTL_INCLUDES),$(SYNTH_SDC),$(SIZE_DIR),$(SYNTH_PARAMETERS)) \
	    2>&1 | tee $(SIZE_DIR)/synth_units.log | { grep -E '^(size:|unit |\(top\)|u_|total )' || true; }
	@test -s $@ || { echo "size: no report, see $(SIZE_DIR)/synth_units.log"; exit 1; }

.PHONY: size-report
size-report: $(SIZE_REPORT) $(SYNTH_NETLIST)
	@python3 scripts/compare_unit_counts.py --flat $(SYNTH_REPORTS)/cell_count.txt --units $(SIZE_REPORT) \
	    --limit $(SIZE_LIMIT_PERCENT) | tee $(SIZE_DIR)/comparison.txt

endif
