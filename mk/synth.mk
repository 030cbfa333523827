# Synthesis and equivalence

ifndef SYNTH_MK
SYNTH_MK := 1

include tools/tools.mk
include mk/stage.mk

# Take the top, the RTL files and the include folders from the design description
DESIGN_JSON ?= design.json
design_field = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c \
    'import json,sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; \
     print(value if isinstance(value, str) else " ".join(value))' $(DESIGN_JSON) $(1)))
DESIGN_TOP := $(or $(call design_field,top),chapala_tm)
RTL_FILES := $(call design_field,files)
RTL_INCLUDES := $(call design_field,inc)
SYNTH_PARAMETERS ?=

SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_STAGES := $(SYNTH_DIR)/stages
SYNTH_REPORTS := $(SYNTH_DIR)/reports
SYNTH_SDC := constraints/xgs.sdc
SYNTH_CONSTRAINTS := $(SYNTH_SDC) constraints/clocks.tcl constraints/ports.tcl constraints/crossings.tcl
SYNTH_REGISTER_NAMES := constraints/register_names.txt
SYNTH_INPUTS := $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_CONSTRAINTS) $(SYNTH_REGISTER_NAMES) $(SYNTH_SCRIPT) tools/tools.mk mk/synth.mk

$(eval $(call content_stamp,$(SYNTH_DIR)/inputs.stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(SYNTH_PARAMETERS)))

# Report progress while the log is written
$(SYNTH_NETLIST): SHELL := /bin/bash
$(SYNTH_NETLIST): .SHELLFLAGS := -o pipefail -ec
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp
	@echo "synthesis: $(DESIGN_TOP) from $(words $(RTL_FILES)) RTL files against $(SYNTH_SDC)"
	@rm -rf $(SYNTH_STAGES) $(SYNTH_REPORTS) $@
	@mkdir -p $(SYNTH_STAGES) $(SYNTH_REPORTS)
	@$(call synth_netlist,$(DESIGN_TOP),$(RTL_FILES),$(RTL_INCLUDES),$(SYNTH_SDC),$@,$(SYNTH_REPORTS),$(SYNTH_STAGES),$(SYNTH_PARAMETERS)) \
	    2>&1 | tee $(SYNTH_DIR)/synth.log | { grep -E '^(synth:|unit |\(top\)|u_|total )' || true; }
	@test -s $@ || { echo "synthesis: no netlist, see $(SYNTH_DIR)/synth.log"; exit 1; }
	@echo "synthesis: cell count in $(SYNTH_REPORTS)/cell_count.txt"

.PHONY: synth
synth: $(SYNTH_NETLIST)
	@echo "synthesis: $(SYNTH_NETLIST) is up to date with its inputs"

# Equivalence of the last netlist with the RTL
EQ_DIR := build/eq
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_INPUTS := $(DESIGN_JSON) $(RTL_FILES) $(EQ_NETLIST) tools/tools.mk mk/synth.mk

$(eval $(call content_stamp,$(EQ_DIR)/inputs.stamp,$(EQ_INPUTS),$(EQ_VERSION) $(SYNTH_VERSION) $(EQ_NETLIST) $(EQ_CLONED_GATES)))

$(EQ_DIR)/pass: $(EQ_DIR)/inputs.stamp
	@rm -f $@
	@echo "equivalence: $(EQ_NETLIST) against $(words $(RTL_FILES)) RTL files"
	@$(call eq_prepare,$(DESIGN_TOP),$(RTL_FILES),$(RTL_INCLUDES),$(EQ_NETLIST),$(SYNTH_STAGES),$(EQ_DIR))
	@$(call eq_run,$(EQ_DIR)); status=$$?; tail -5 $(EQ_DIR)/eq.out; \
	    if [ $$status -ne 0 ]; then echo "equivalence: FAIL (exit $$status), see $(EQ_DIR)/eq.out"; exit 1; fi
	@echo "equivalence: PASS"
	@touch $@

.PHONY: eq
eq: $(EQ_DIR)/pass
	@echo "equivalence: $(EQ_NETLIST) is proved equal to the RTL"

# Register names of the RTL as the sign-off check's reader gives them, and their pairing with a netlist's flip-flops
RTL_REGISTERS := $(SYNTH_DIR)/rtl_registers.json
NAMES_NETLIST ?= $(SYNTH_NETLIST)
$(eval $(call content_stamp,$(SYNTH_DIR)/registers.stamp,$(DESIGN_JSON) $(RTL_FILES),$(shell yosys -V)))

$(RTL_REGISTERS): $(SYNTH_DIR)/registers.stamp
	@echo "names: reading the RTL's registers"
	@yosys -q -l $(SYNTH_DIR)/rtl_registers.log -p "$(foreach lib,$(KIT_SLOW_LIB) $(KIT_MACRO_SLOW_LIBS),read_liberty -lib $(lib);) \
	    read_slang $(addprefix -I ,$(RTL_INCLUDES)) $(RTL_FILES) --top $(DESIGN_TOP); hierarchy -top $(DESIGN_TOP); \
	    proc; flatten; opt_clean; write_json $@" > /dev/null

.PHONY: check-names
check-names: $(RTL_REGISTERS) $(NAMES_NETLIST)
	@echo "names: $(NAMES_NETLIST) against the RTL"
	@python3 scripts/check_register_names.py --top $(DESIGN_TOP) $(RTL_REGISTERS) $(NAMES_NETLIST)

endif
