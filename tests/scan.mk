# Scan shift check on the placed netlist, and the own checks together
#   include tools/tools.mk
#   include tests/own_checks.mk
#   include tests/scan.mk

ifndef SCAN_MK
SCAN_MK := 1

include tests/own_checks.mk

SCAN_DIR := build/dft
SCAN_DB := build/flow/2_place.odb
SCAN_LOG := build/flow/place.log
SCAN_CELLS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SCAN_SRAM_MODELS := $(filter-out %/sg13g2_stdcell.v,$(CHECK_MODELS))
SCAN_SWAP := 1 14
SCAN_BYPASS := 5

# Delay flip-flop and latch outputs by 1.5 ns in a copy of the cell models.
# The result then does not depend on how a simulator orders zero-delay events behind clock buffers,
# and the SRAM models' 1 ns hold checks stay quiet.
$(SCAN_DIR)/cells.v: $(SCAN_CELLS)
	@mkdir -p $(SCAN_DIR)
	@sed -e 's/^\([[:space:]]*\)buf (\(Q\|Q_N\), /\1buf #1.5 (\2, /' $< > $@
	@echo "scan: $$(grep -c 'buf #1.5 (Q' $@) delayed outputs in the cell models"

# scan_netlist(netlist, fault): write a netlist from the placed database, with a fault planted or none
define scan_netlist
@mkdir -p $(SCAN_DIR)
@SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(1) SCAN_FAULT="$(2)" \
    $(call pnr_script,tests/scan_netlist.tcl,$(1:.v=_netlist.log)) > /dev/null 2>&1 || \
    { tail -5 $(1:.v=_netlist.log); exit 1; }
@grep '^scan netlist:' $(1:.v=_netlist.log)
endef

# Netlists as placed, and with two faults that the check must find
$(SCAN_DIR)/placed.v: $(SCAN_DB) tests/scan_netlist.tcl
	$(call scan_netlist,$@,)

$(SCAN_DIR)/swapped.v: $(SCAN_DB) tests/scan_netlist.tcl
	$(call scan_netlist,$@,swap $(SCAN_SWAP))

$(SCAN_DIR)/bypassed.v: $(SCAN_DB) tests/scan_netlist.tcl
	$(call scan_netlist,$@,bypass $(SCAN_BYPASS))

# Chain lengths as the stitcher printed them, checked against the scan flip-flops in the netlist
$(SCAN_DIR)/lengths.args: $(SCAN_LOG) $(SCAN_DIR)/placed.v
	@sed -n 's/^scan: chain \([0-9]*\), [^,]*, \([0-9]*\) flip-flops.*/+chain_length_\1=\2/p' $(SCAN_LOG) > $@
	@chains=$$(wc -l < $@); flops=$$(awk -F= '{ total += $$2 } END { print total }' $@); \
	    cells=$$(grep -cE '^[[:space:]]*sg13g2_sdfrbpq?_[0-9]+ ' $(SCAN_DIR)/placed.v); \
	    echo "scan: $$chains chains of $$flops flip-flops in the placement log, $$cells scan flip-flops in the netlist"; \
	    if [ $$chains -ne 16 ] || [ $$flops -ne $$cells ]; then echo "scan: chain lengths do not match the netlist"; rm -f $@; exit 1; fi

$(SCAN_DIR)/%.f: $(SCAN_DIR)/%.v $(SCAN_DIR)/cells.v tests/scan_shift_tb.sv
	@printf '%s\n' tests/scan_shift_tb.sv $< $(SCAN_DIR)/cells.v $(SCAN_SRAM_MODELS) > $@

# Shift through every chain of the placed netlist, then through the two faulty copies, which must fail
.PHONY: check-scan
check-scan: $(SCAN_DIR)/placed.f $(SCAN_DIR)/swapped.f $(SCAN_DIR)/bypassed.f $(SCAN_DIR)/lengths.args
	@echo "scan shift on the placed netlist"
	@$(call sim_run,$(SCAN_DIR)/placed.f,scan_shift_tb,1) $$(cat $(SCAN_DIR)/lengths.args) \
	    > $(SCAN_DIR)/placed_shift.log 2>&1 || true
	@grep '^scan: chain' $(SCAN_DIR)/placed_shift.log || true
	@grep -q '^SCAN CHECK PASS' $(SCAN_DIR)/placed_shift.log || { grep 'SCAN CHECK' $(SCAN_DIR)/placed_shift.log || tail -20 $(SCAN_DIR)/placed_shift.log; exit 1; }
	@for fault in swapped bypassed; do \
	  echo "scan shift on the $$fault netlist, which must fail"; \
	  $(call sim_run,$(SCAN_DIR)/$$fault.f,scan_shift_tb,1) $$(cat $(SCAN_DIR)/lengths.args) \
	    > $(SCAN_DIR)/$${fault}_shift.log 2>&1; \
	  grep '^scan: chain' $(SCAN_DIR)/$${fault}_shift.log | grep -v ' 0 of ' || true; \
	  grep -q '^SCAN CHECK FAIL' $(SCAN_DIR)/$${fault}_shift.log || { echo "the $$fault chains were not caught"; exit 1; }; \
	done
	@echo "scan shift: PASS, and both faults were caught"

# Every own check in turn, with one verdict each and a summary; a check that cannot run counts as failed
OWN_CHECK_TARGETS := check-model check-x check-random-start check-phase check-bound check-slots check-scan

.PHONY: checks
checks:
	@passed=0; failed=0; verdicts=""; \
	for check in $(OWN_CHECK_TARGETS); do \
	    echo "checks: $$check"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$check; then verdict=pass; passed=$$((passed + 1)); \
	    else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    verdict="$$verdict ($$(( $$(date +%s) - start )) s)"; \
	    echo "checks: $$check $$verdict"; \
	    verdicts="$$verdicts$$check $$verdict\n"; \
	done; \
	printf "$$verdicts" | sed 's/^/checks: /'; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

endif
