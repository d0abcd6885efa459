# Sign-off runs and CI

SIGNOFF_CONFIG := signoff/hurley_ssbi.toml
SIGNOFF_RUN := signoff run $(SIGNOFF_CONFIG) -j 4

.PHONY: signoff-design signoff-bench signoff-mutants signoff-early ci

# Check design.json against the sources
signoff-design:
	$(SIGNOFF_RUN) --only lock,design --out $(BUILD)/signoff-design

# Run the testbench on the RTL
signoff-bench:
	$(SIGNOFF_RUN) --only lock,design,bench --out $(BUILD)/signoff-bench

# Run the testbench and its mutants on the RTL
signoff-mutants:
	$(SIGNOFF_RUN) --only lock,design,bench,mutants --out $(BUILD)/signoff-mutants

# Hold the placed layout's constraints and taps to the limits
signoff-early: $(PLACED_DEF)
	$(SIGNOFF_RUN) --early $(PLACED_DEF) --out $(BUILD)/signoff-early

# Run every CI step in order, stopping at the first that fails
CI_STEPS := model-test unit-test signoff-mutants synth place flow-checks equivalence signoff-early floorplan-check

ci:
	@passed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	    echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "ci: $$step failed"; \
	    echo "$$passed passed, 1 failed"; \
	    exit 1; \
	  fi; \
	done; \
	echo "$$passed passed, 0 failed"

# Whole sign-off of the routed and streamed layout, rebuilt first; run it alone, since it takes about twenty minutes
.PHONY: signoff signoff-full
signoff-full: final
	@if pgrep -f "signoff [r]un" > /dev/null; then echo "signoff-full: another sign-off run is going on"; exit 1; fi
	$(SIGNOFF_RUN) -v --out $(BUILD)/signoff-full

signoff: signoff-full
