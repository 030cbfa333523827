# Protocol models

ifndef MODEL_MK
MODEL_MK := 1

MODEL_DIR := build/model
MODEL_NAMES := ownership linked_list
MODEL_LIMIT := 600
MODEL_THREADS := 4

.PHONY: model $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))

$(MODEL_NAMES:%=$(MODEL_DIR)/%.c): $(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	rumur $< --threads $(MODEL_THREADS) --output $@

$(MODEL_NAMES:%=$(MODEL_DIR)/%): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run the checker under a time limit and fail unless it finished clean.
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_DIR)/%
	@echo "model $*: checking"
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) ./$< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	states=$$(grep -E '^[[:space:]]*[0-9]+ states, ' $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*//'); \
	echo "model $*: $${states:-no state count} ($$((end - start)) s)"; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, not finished in $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	  grep -E 'failed|violated|Assertion|error' $(MODEL_DIR)/$*.log | head -5; \
	  echo "model $*: FAIL, see $(MODEL_DIR)/$*.log"; exit 1; \
	fi; \
	echo "model $*: PASS"

endif
