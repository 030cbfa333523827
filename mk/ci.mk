# Continuous integration

ifndef CI_MK
CI_MK := 1

CI_DIR := build/ci
CI_STEPS := function synth names equivalence place floorplan_check early route final flow_gate clock_routed equivalence_final
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

# Run every step, in parallel where the steps allow, and end on one summary line
.PHONY: ci ci-clean $(addprefix ci-,$(CI_STEPS))
ci: ci-clean
	@$(MAKE) --no-print-directory -j 3 --output-sync=target $(CI_STEPS:%=$(CI_DIR)/%.verdict)
	@passed=$$(grep -l '^pass' $(CI_DIR)/*.verdict | wc -l); failed=$$(grep -L '^pass' $(CI_DIR)/*.verdict | wc -l); \
	    for step in $(CI_STEPS); do echo "ci: $$step $$(cat $(CI_DIR)/$$step.verdict 2>/dev/null || echo missing)"; done; \
	    echo "$$passed passed, $$failed failed"; test $$failed -eq 0 && test $$passed -eq $(words $(CI_STEPS))

ci-clean:
	@mkdir -p $(CI_DIR) && rm -f $(CI_DIR)/*.verdict

# Record each step's verdict without stopping the others
$(CI_DIR)/%.verdict:
	@echo "ci: $* started"; start=$$(date +%s); \
	    if $(MAKE) --no-print-directory ci-$*; then verdict=pass; else verdict=fail; fi; \
	    echo "$$verdict ($$(( $$(date +%s) - start )) s)" > $@; echo "ci: $* $$verdict"

# Steps that need the netlist or the placement wait for the step that makes it
$(CI_DIR)/names.verdict $(CI_DIR)/equivalence.verdict $(CI_DIR)/place.verdict: $(CI_DIR)/synth.verdict
$(CI_DIR)/floorplan_check.verdict $(CI_DIR)/early.verdict $(CI_DIR)/route.verdict: $(CI_DIR)/place.verdict
$(CI_DIR)/final.verdict: $(CI_DIR)/route.verdict
$(CI_DIR)/flow_gate.verdict $(CI_DIR)/clock_routed.verdict $(CI_DIR)/equivalence_final.verdict: $(CI_DIR)/final.verdict

# Lock, design description and testbench on the RTL
ci-function:
	signoff run signoff/chapala_tm.toml -j 6 --only $(CI_FUNCTION_CHECKS) --out build/signoff/ci_function

ci-synth: synth
ci-names: check-names
ci-equivalence: eq
ci-place: place
ci-floorplan_check: check-floorplan
ci-route: route
ci-final: final
ci-clock_routed: clock-report-routed
ci-equivalence_final: eq-final

# Constraints and taps on the placed design
ci-early: place
	signoff run signoff/chapala_tm.toml --early $(FLOW_DIR)/2_place.def --out build/signoff/ci_early

# Slack and router findings of the route stage and the timing ECO against the flow's rows in signoff/pending, after
# the gate's own test. Every mode and corner's setup and hold is read, and a listed slack may be up to 0.010 ns worse
# than its row, since the flow repeats exactly and a change of that size is a fifth of the ECO's setup margin.
.PHONY: flow-gate-test
flow-gate-test:
	bash tests/flow_gate_test.sh

ci-flow_gate: flow-gate-test
	python3 scripts/flow_gate.py --pending signoff/pending --settings flow/settings.tcl \
	    --route $(FLOW_DIR)/route.log --eco $(FLOW_DIR)/eco.log

endif
