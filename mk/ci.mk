# Continuous integration

ifndef CI_MK
CI_MK := 1

CI_DIR := build/ci
CI_STEPS := function synth equivalence place floorplan_check early flow_gate

# Run every step, record its verdict, and end on one summary line
.PHONY: ci $(addprefix ci-,$(CI_STEPS))
ci:
	@mkdir -p $(CI_DIR) && rm -f $(CI_DIR)/*.verdict
	@for step in $(CI_STEPS); do \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory ci-$$step; then echo pass > $(CI_DIR)/$$step.verdict; \
	    else echo fail > $(CI_DIR)/$$step.verdict; echo "ci: $$step FAILED"; fi; \
	done
	@passed=$$(grep -l pass $(CI_DIR)/*.verdict | wc -l); failed=$$(grep -l fail $(CI_DIR)/*.verdict | wc -l); \
	    for file in $(CI_DIR)/*.verdict; do echo "ci: $$(basename $$file .verdict) $$(cat $$file)"; done; \
	    echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Lock, design description and testbench on the RTL
ci-function:
	signoff run signoff/chapala_tm.toml --only $(CI_FUNCTION_CHECKS) --out build/signoff/ci_function

ci-synth: synth
ci-equivalence: eq
ci-place: place
ci-floorplan_check: check-floorplan

# Constraints and taps on the placed design
ci-early: place
	signoff run signoff/chapala_tm.toml --early $(FLOW_DIR)/2_place.def --out build/signoff/ci_early

# Slack and router findings of the flow against the open items
ci-flow_gate: place
	python3 scripts/flow_gate.py --pending signoff/pending $(FLOW_GATE_REPORTS)

CI_FUNCTION_CHECKS ?= lock,design,bench
FLOW_GATE_REPORTS ?= $(FLOW_DIR)/place.log

endif
