# Own simulation checks outside the sign-off bench
#   include tools/tools.mk
#   include tests/own_checks.mk
# sim_run, sim_random_start and sim_redraw_start come from tools/tools.mk.

ifndef OWN_CHECKS_MK
OWN_CHECKS_MK := 1

CHECK_DIR := build/tb/checks
CHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MODELS := $(foreach macro,1P_256x16 1P_256x32 1P_256x48 1P_256x64 2P_256x32,\
                  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_$(macro)_c2_bm_bist.v) \
                $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECK_BENCH := tb/tm_reference_model.sv tb/chapala_tm_tb.sv
RANDOM_STARTS := 1 2 3

$(CHECK_DIR)/bench.f: design.json $(CHECK_BENCH) tb/chapala_tm_tb_runs.svh
	@mkdir -p $(CHECK_DIR)
	@printf '%s\n' +incdir+tb $(CHECK_BENCH) $(CHECK_RTL) $(CHECK_MODELS) > $@

$(CHECK_DIR)/phase.f: $(CHECK_DIR)/bench.f tests/clock_phase_tb.sv
	@cat $< > $@
	@echo tests/clock_phase_tb.sv >> $@

$(CHECK_DIR)/xcheck.f: design.json tests/control_x_tb.sv
	@mkdir -p $(CHECK_DIR)
	@printf '%s\n' tests/control_x_tb.sv $(CHECK_RTL) $(CHECK_MODELS) > $@

$(CHECK_DIR)/random_start.f: $(CHECK_DIR)/bench.f tests/random_start_tb.sv
	@cat $< > $@
	@echo tests/random_start_tb.sv >> $@

$(CHECK_DIR)/slots.f: $(CHECK_DIR)/bench.f
	@printf '%s\n' +define+BENCH_SLOTS=$(SLOTS_LARGEST) > $@
	@cat $< >> $@

$(CHECK_DIR)/selftest.f: tb/tm_reference_model.sv tests/model_selftest.sv
	@mkdir -p $(CHECK_DIR)
	@printf '%s\n' tb/tm_reference_model.sv tests/model_selftest.sv > $@

# Reference model against hand-worked cases
.PHONY: check-model
check-model: $(CHECK_DIR)/selftest.f
	@echo "model self-test"
	@$(call sim_run,$<,model_selftest,1) > $(CHECK_DIR)/selftest.log 2>&1
	@grep -q '^MODEL SELFTEST PASS' $(CHECK_DIR)/selftest.log || { tail -20 $(CHECK_DIR)/selftest.log; exit 1; }
	@echo "model self-test: PASS"

# Four states: no control output unknown after reset, and the same check must fail without the core reset.
# The bad run is stopped after a wall-clock limit, because its bench waits for alloc_ready with no limit of its own.
X_CHECK_BAD_SECONDS := 120

.PHONY: check-x
check-x: $(CHECK_DIR)/xcheck.f
	@echo "four-state control outputs"
	@$(call sim_run,$<,control_x_tb,1) > $(CHECK_DIR)/xcheck.log 2>&1 || true
	@grep -q '^X CHECK PASS' $(CHECK_DIR)/xcheck.log || { grep 'X CHECK' $(CHECK_DIR)/xcheck.log | head; exit 1; }
	@echo "four-state control outputs: PASS; now without core_rst_n, which must fail"
	@timeout $(X_CHECK_BAD_SECONDS) $(call sim_run,$<,control_x_tb,1) +skip_core_reset > $(CHECK_DIR)/xcheck_bad.log 2>&1 || true
	@grep -q '^X CHECK FAIL' $(CHECK_DIR)/xcheck_bad.log || { echo "the check did not see the missing reset"; exit 1; }
	@echo "four-state control outputs: the bad input was caught"

# Resets of the specified minimum from random start states, and a state drawn again after time 0
# with no reset pulse, which must fail
.PHONY: check-random-start
check-random-start: $(CHECK_DIR)/bench.f $(CHECK_DIR)/random_start.f
	@for start in $(RANDOM_STARTS); do \
	  echo "random start $$start: first reset of 300 ns, then reset_sweep"; \
	  $(call sim_run,$<,chapala_tm_tb,$$start) $(call sim_random_start,$$start,chapala_tm) \
	    +test=reset_sweep +period_ns=6.43 +initial_reset_ns=300 > $(CHECK_DIR)/random_start_$$start.log 2>&1; \
	  grep -q '^BENCH PASS' $(CHECK_DIR)/random_start_$$start.log || \
	    { grep -m5 -E '^(ERROR|BENCH FAIL)' $(CHECK_DIR)/random_start_$$start.log; exit 1; }; \
	done
	@echo "random start 1 drawn again at 1 ps, with no reset pulse, which must fail"
	@$(call sim_run,$(CHECK_DIR)/random_start.f,random_start_tb,1) $(call sim_redraw_start,1,chapala_tm) \
	  +test=reset_sweep +period_ns=6.43 +initial_reset_ns=0 > $(CHECK_DIR)/random_start_bad.log 2>&1 || true
	@if grep -q 'no way to draw' $(CHECK_DIR)/random_start_bad.log; then echo "random start: the bad input could not run"; exit 1; fi
	@grep -m3 '^ERROR' $(CHECK_DIR)/random_start_bad.log || true
	@grep -q '^BENCH FAIL: [0-9]* errors' $(CHECK_DIR)/random_start_bad.log || { echo "the run passed without a reset"; exit 1; }
	@echo "random start: PASS, and the bad input was caught"

# One-bank line rates, with allocations held in flight and with all of them queued at once, and the start of a load
# behind a one-bank stream, at the largest slot count that the block takes
SLOTS_LARGEST := 10
SLOTS_RUNS := one_bank_held,one_bank_lines,load_behind_stream

.PHONY: check-slots
check-slots: $(CHECK_DIR)/slots.f
	@echo "$(SLOTS_RUNS) with $(SLOTS_LARGEST) context slots"
	@$(call sim_run,$<,chapala_tm_tb,1) +test=$(SLOTS_RUNS) > $(CHECK_DIR)/slots.log 2>&1 || true
	@grep -q '^bench: $(SLOTS_LARGEST) context slots' $(CHECK_DIR)/slots.log || \
	  { echo "the bench was not built with $(SLOTS_LARGEST) context slots"; exit 1; }
	@grep '^FIGURE' $(CHECK_DIR)/slots.log || true
	@grep -q '^BENCH PASS' $(CHECK_DIR)/slots.log || { grep -m5 -E '^(ERROR|BENCH FAIL)' $(CHECK_DIR)/slots.log; exit 1; }
	@echo "$(SLOTS_RUNS) with $(SLOTS_LARGEST) context slots: PASS"

# Core clock phases through the mode-change run, and a skewed clk_xgs against 3.1 ns, which must fail
.PHONY: check-phase
check-phase: $(CHECK_DIR)/phase.f
	@echo "core clock phases in the mode-change run"
	@$(call sim_run,$<,clock_phase_tb,1) +test=mode_switch +period_ns=6.43 > $(CHECK_DIR)/phase.log 2>&1 || true
	@grep -q '^PHASE CHECK PASS' $(CHECK_DIR)/phase.log || { grep 'PHASE CHECK' $(CHECK_DIR)/phase.log | head; exit 1; }
	@grep '^PHASE CHECK' $(CHECK_DIR)/phase.log
	@echo "core clock phases with clk_xgs high for 3.0 ns, which must fail"
	@$(call sim_run,$<,clock_phase_tb,1) +test=mode_switch +period_ns=6.43 +xgs_high_ns=3.0 +min_phase_ns=3.1 \
	  > $(CHECK_DIR)/phase_skewed.log 2>&1 || true
	@grep -q '^PHASE CHECK FAIL' $(CHECK_DIR)/phase_skewed.log || { echo "the skewed clock was not caught"; exit 1; }
	@echo "core clock phases: PASS, and the bad input was caught"

# Checks bound into the scheduler and the linked list through the stream runs, and linked lists whose pop or push
# ignores the two-cycle wait after a pop of its bank, which must fail
BOUND_RUNS := drr_single list_timing free_early min_packets stream_corners

$(CHECK_DIR)/bound.f: $(CHECK_DIR)/bench.f tb/tm_bound_checks.sv tests/bound_checks_tb.sv
	@cat $< > $@
	@printf '%s\n' tb/tm_bound_checks.sv tests/bound_checks_tb.sv >> $@

$(CHECK_DIR)/bound_bad.f: $(CHECK_DIR)/bound.f rtl/tm_linked_list.sv
	@mkdir -p $(CHECK_DIR)/bound_bad
	@sed 's/&& pop_wait_q\[2.(round_robin_q + 2.(step))\] == 2.d0//' rtl/tm_linked_list.sv \
	  > $(CHECK_DIR)/bound_bad/tm_linked_list.sv
	@if cmp -s rtl/tm_linked_list.sv $(CHECK_DIR)/bound_bad/tm_linked_list.sv; then \
	  echo "bound checks: the pop wait was not found in rtl/tm_linked_list.sv"; exit 1; fi
	@sed 's#^rtl/tm_linked_list.sv$$#$(CHECK_DIR)/bound_bad/tm_linked_list.sv#' $< > $@

$(CHECK_DIR)/bound_push_bad.f: $(CHECK_DIR)/bound.f rtl/tm_linked_list.sv
	@mkdir -p $(CHECK_DIR)/bound_push_bad
	@sed 's/ && pop_wait_q\[free_bank\] == 2.d0;/;/' rtl/tm_linked_list.sv \
	  > $(CHECK_DIR)/bound_push_bad/tm_linked_list.sv
	@if cmp -s rtl/tm_linked_list.sv $(CHECK_DIR)/bound_push_bad/tm_linked_list.sv; then \
	  echo "bound checks: the push wait was not found in rtl/tm_linked_list.sv"; exit 1; fi
	@sed 's#^rtl/tm_linked_list.sv$$#$(CHECK_DIR)/bound_push_bad/tm_linked_list.sv#' $< > $@

.PHONY: check-bound
check-bound: $(CHECK_DIR)/bound.f $(CHECK_DIR)/bound_bad.f $(CHECK_DIR)/bound_push_bad.f
	@for test in $(BOUND_RUNS); do \
	  echo "bound checks: $$test"; \
	  $(call sim_run,$(CHECK_DIR)/bound.f,bound_checks_tb,1) +test=$$test +period_ns=6.43 \
	    > $(CHECK_DIR)/bound_$$test.log 2>&1 || true; \
	  grep '^bound checks:' $(CHECK_DIR)/bound_$$test.log; \
	  grep -q '^BOUND CHECKS PASS' $(CHECK_DIR)/bound_$$test.log || \
	    { grep -m5 -E '^(ERROR|BOUND CHECKS)' $(CHECK_DIR)/bound_$$test.log; exit 1; }; \
	done
	@echo "bound checks: list_timing with the pop wait taken out, which must fail"
	@$(call sim_run,$(CHECK_DIR)/bound_bad.f,bound_checks_tb,1) +test=list_timing +period_ns=6.43 \
	  > $(CHECK_DIR)/bound_bad.log 2>&1 || true
	@grep -m3 '^ERROR.*linked-list check' $(CHECK_DIR)/bound_bad.log || true
	@grep -q '^BOUND CHECKS FAIL' $(CHECK_DIR)/bound_bad.log || { echo "the bad input was not caught"; exit 1; }
	@echo "bound checks: list_timing with the push wait taken out, which must fail"
	@$(call sim_run,$(CHECK_DIR)/bound_push_bad.f,bound_checks_tb,1) +test=list_timing +period_ns=6.43 \
	  > $(CHECK_DIR)/bound_push_bad.log 2>&1 || true
	@grep -m3 '^ERROR.*linked-list check' $(CHECK_DIR)/bound_push_bad.log || true
	@grep -q 'pushed [12] cycles after a pop' $(CHECK_DIR)/bound_push_bad.log || \
	  { echo "the push after a pop was not caught"; exit 1; }
	@echo "bound checks: PASS, and both bad inputs were caught"

.PHONY: own-checks
own-checks: check-model check-x check-random-start check-phase check-bound check-slots

endif
