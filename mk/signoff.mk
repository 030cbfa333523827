# Sign-off of the level

ifndef SIGNOFF_MK
SIGNOFF_MK := 1

SIGNOFF_DIR := build/signoff/chapala_tm
# The core clock's phases, insertion and skew are judged on the routed layout (clock-report-routed), since the final
# stage balances the phases at the sinks after routing; the report on the tree alone (make clock-report) is the
# clock stage's estimate and is not part of sign-off.
SIGNOFF_OWN_CHECKS := check-floorplan clock-report-routed check-top-metal check-names-final checks layout-image-routed

# Cores for the sign-off command, and --record to write runs/signoff.csv from a whole run
SIGNOFF_FLAGS ?= -j 8
FULL_DECK_FLAGS ?= -j 4

# Build the level to GDS, run the sign-off command, then the own checks; fail if any of them fails
.PHONY: signoff
signoff: final
	@status=0; \
	    signoff run signoff/chapala_tm.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) || status=1; \
	    for check in $(SIGNOFF_OWN_CHECKS); do \
	        echo "signoff: own check $$check"; \
	        $(MAKE) --no-print-directory $$check || { echo "signoff: $$check FAILED"; status=1; }; \
	    done; \
	    if [ $$status -ne 0 ]; then echo "signoff: FAIL"; exit 1; fi; \
	    echo "signoff: sign-off command and own checks passed"

# The kit's full rule deck, its extra (recommended) rules included, on the final GDS: the sign-off configuration with
# extra_rules on, written into the build folder, and only the drc check, in a folder of its own. The release
# configuration leaves the extra rules out, as the sign-off command does for a release of this size.
FULL_DECK_DIR := build/signoff_full_deck
.PHONY: drc-full-deck
drc-full-deck: $(FINAL_DIR)/chapala_tm.gds
	@mkdir -p $(FULL_DECK_DIR)
	@grep -q '^extra_rules = false$$' signoff/chapala_tm.toml || { echo "drc-full-deck: no extra_rules = false in signoff/chapala_tm.toml"; exit 1; }
	@sed 's/^extra_rules = false$$/extra_rules = true/' signoff/chapala_tm.toml > $(FULL_DECK_DIR)/chapala_tm.toml
	signoff run $(FULL_DECK_DIR)/chapala_tm.toml --only drc $(FULL_DECK_FLAGS) --out build/signoff/full_deck

# Testbench runs on the RTL, as sign-off runs them
.PHONY: bench
bench:
	signoff run signoff/chapala_tm.toml --only lock,design,bench --out build/signoff/bench

endif
