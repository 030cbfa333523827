# Continuous integration

ifndef CI_MK
CI_MK := 1

CI_DIR := build/ci
CI_STEPS := function synth names equivalence place floorplan_check early route flow_gate final clock_routed equivalence_final
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
FLOW_GATE_REPORTS ?= $(FLOW_DIR)/place.log $(FLOW_DIR)/route.log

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
$(CI_DIR)/flow_gate.verdict $(CI_DIR)/final.verdict: $(CI_DIR)/route.verdict
$(CI_DIR)/clock_routed.verdict $(CI_DIR)/equivalence_final.verdict: $(CI_DIR)/final.verdict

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

# Slack and router findings of the flow against its listed open items (flow/open_items)
ci-flow_gate:
	python3 scripts/flow_gate.py --pending flow/open_items $(wildcard $(FLOW_GATE_REPORTS))

endif
