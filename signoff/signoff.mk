# Sign-off runs and CI

SIGNOFF_CONFIG := signoff/$(LEVEL).toml
# Sign-off runs without make's own variables: GRADE and ECO given on a make command line, and MAKEFLAGS that carries
# them, would reach every make that sign-off starts, such as the saturating count's planted faults that rebuild the
# layout with make final-sat-compact, and there they remove the GRADE and ECO target rules
SIGNOFF_ENV := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u GRADE -u ECO
SIGNOFF_RUN := $(SIGNOFF_ENV) signoff run $(SIGNOFF_CONFIG) -j 4

.PHONY: signoff-design signoff-bench signoff-function signoff-early ci

# Check design.json against the sources
signoff-design:
	$(SIGNOFF_RUN) --only lock,design --out $(BUILD)/signoff-design

# Run the testbench on the RTL
signoff-bench:
	$(SIGNOFF_RUN) --only lock,design,bench --out $(BUILD)/signoff-bench

# Run the testbench, its coverage and its mutants on the RTL
signoff-function:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-function

# Hold the placed layout's constraints and taps to the limits
signoff-early: $(PLACED_DEF)
	$(SIGNOFF_RUN) --early $(PLACED_DEF) --out $(BUILD)/signoff-early

# Run every CI step in order, stopping at the first that fails; the 1.2 GHz grade adds its synthesis, placement,
# equivalence and early sign-off, the compact derivative its placement, equivalence, early sign-off and floorplan check,
# and the saturating count its model tests, bench and synthesized equivalence
CI_STEPS := model-test unit-test signoff-function synth place flow-checks equivalence signoff-early floorplan-check \
  synth-1g2 place-1g2 equivalence-1g2 signoff-early-1g2 model-test-clip signoff-bench-clip eco-synth-equivalence-clip \
  place-compact equivalence-compact signoff-early-compact floorplan-check-compact \
  model-test-sat-compact unit-saturate-sat-compact signoff-bench-sat-compact eco-synth-equivalence-sat-compact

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

# Whole sign-off of the routed and streamed layout, rebuilt first with the level's synthesized netlist, which sign-off
# reads as files.synth and which a spare-cell ECO's layout does not need; it takes about fifteen minutes. A run waits for
# any other sign-off run to end, so that only one runs at a time. make signoff signs off each level in turn.
.PHONY: signoff signoff-full
# A sign-off run in progress, other than a make whose own command line holds the words
SIGNOFF_RUNNING = ps -eo comm=,args= | awk '$$1 != "make" && /signoff [r]un/ { found = 1 } END { exit !found }'
signoff-full: final $(SYNTH_NETLIST)
	@if $(SIGNOFF_RUNNING); then echo "signoff-full: waiting for another sign-off run to end"; fi
	@while $(SIGNOFF_RUNNING); do sleep 20; done
	$(SIGNOFF_RUN) -v --out $(BUILD)/signoff-full

signoff: signoff-full

# Own checks of what the sign-off command does not measure, on the final layout by default
OWN_DIR := $(BUILD)/own-checks
OWN_STAGE ?= final
OWN_DB ?= $(LAYOUT_DIR)/$(OWN_STAGE).odb
OWN_NETLIST ?= $(LAYOUT_DIR)/$(OWN_STAGE).v
OWN_CHAINS := $(LAYOUT_DIR)/chains.txt
OWN_MACRO_MODELS := rtl/models/fakeregfile_64x64.sv rtl/models/fakeram7_64x28.sv
OWN_RTL_CELL_MODELS := tests/unit/models/ICGx1_ASAP7_75t_L.sv
OWN_TIMEOUT := 900
OWN_SIM_TIMEOUT := 300
OWN_SLVT_LIMIT_PCT := 28
OWN_LOOP_LIMIT_CYCLES := 11
OWN_WORST_PATHS := 100

# Setup paths come from the whole sign-off run where it has timed the layout, else from the router
OWN_SIGNOFF_TIMING ?= $(BUILD)/signoff-full/timing/func/SS
OWN_SPEF_final := $(LAYOUT_DIR)/eco.spef
OWN_SPEF_eco := $(LAYOUT_DIR)/eco.spef
OWN_SPEF ?= $(OWN_SPEF_$(OWN_STAGE))
OWN_PATHS = $$(if [ -s $(OWN_SIGNOFF_TIMING)/sta.tsv ]; then echo $(OWN_SIGNOFF_TIMING)/sta.tsv; else echo $(OWN_DIR)/setup_paths.tsv; fi)
OWN_ROUTER = $(LAYOUT_ENV) OWN_DB=$(OWN_DB) OWN_SPEF=$(OWN_SPEF) OWN_PATHS_FILE=$(OWN_DIR)/setup_paths.tsv timeout $(OWN_TIMEOUT) $(PNR)
OWN_PYTHON := timeout $(OWN_TIMEOUT) python3

# Name a check that its time-out stopped, since it could not print its own verdict
OWN_TIMED_OUT = status=$$?; if [ $$status -eq 124 ]; then echo "$(@:own-%=%) FAIL: timed out after $(OWN_TIMEOUT) s"; fi; exit $$status

# Checks in order; a failing check listed in signoff/pending under own-NAME is a known miss. A new base layout
# also holds its spare cells to their floorplan places on the final database, and reads its hand-off views back.
OWN_CHECKS := scan-shift reset-unknown test-mode-netlist slvt-share loop-latency utilization pin-sides fanout-paths scan-out-slack window-drc \
  $(if $(GRADE_NEW_BASE),spare-cells handoff-read) $(if $(filter spare,$(ECO_KIND)),masks long-count)

.PHONY: own-checks $(addprefix own-,$(OWN_CHECKS)) own-setup-paths
signoff: own-checks

own-checks:
	@mkdir -p $(OWN_DIR); passed=0; failed=0; listed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  pending=$$(test -f signoff/pending && grep -c "^own-$$check\b" signoff/pending); \
	  if $(MAKE) --no-print-directory own-$$check; then \
	    if [ "$$pending" -gt 0 ] 2>/dev/null; then \
	      echo "own-checks: $$check passes, so its row in signoff/pending must go"; failed=$$((failed + 1)); \
	    else \
	      passed=$$((passed + 1)); \
	    fi; \
	  elif [ "$$pending" -gt 0 ] 2>/dev/null; then \
	    listed="$$listed $$check"; \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ -n "$$listed" ]; then echo "own-checks: misses listed in signoff/pending:$$listed"; fi; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Shift a pattern through every chain of the netlist
own-scan-shift:
	@$(OWN_PYTHON) signoff/checks/scan_shift.py --netlist $(OWN_NETLIST) --chains $(OWN_CHAINS) \
	  --testbench signoff/checks/scan_shift_tb.v --models $(OWN_MACRO_MODELS) --simulator "$(OWN_SCAN_SIM)" \
	  --work $(OWN_DIR)/scan_shift --timeout $(OWN_SIM_TIMEOUT) $(if $(GRADE_NEW_BASE),--spares 'spare_*'); $(OWN_TIMED_OUT)

# Simulate each reset in four states on the RTL and the netlist
own-reset-unknown:
	@$(OWN_PYTHON) signoff/checks/reset_unknown.py --rtl $(RTL_FILES) --cells $(OWN_RTL_CELL_MODELS) \
	  --netlist $(OWN_NETLIST) --macros $(OWN_MACRO_MODELS) --testbench signoff/checks/reset_unknown_tb.sv \
	  --simulator "$(OWN_RESET_SIM)" --netlist-simulator "$(OWN_RESET_NETLIST_SIM)" \
	  --work $(OWN_DIR)/reset_unknown --timeout $(OWN_SIM_TIMEOUT); $(OWN_TIMED_OUT)

# Run the loading run on the synthesized and the layout's netlist, with test_mode high from the start
own-test-mode-netlist:
	@$(OWN_PYTHON) signoff/checks/test_mode_netlist.py --netlists synth=$(SYNTH_NETLIST) $(OWN_STAGE)=$(OWN_NETLIST) \
	  --testbench $(BENCH_SOURCE_DIR)/hurley_ssbi_tb.sv --macros $(OWN_MACRO_MODELS) --design $(DESIGN_FILE) \
	  --simulator "$(OWN_TEST_MODE_SIM)" --starts $(OWN_TEST_MODE_STARTS) \
	  --work $(OWN_DIR)/test_mode_netlist --timeout $(OWN_SIM_TIMEOUT); $(OWN_TIMED_OUT)

# Run the kit's deck on the design rule windows that sign-off's draw did not reach in eleven draws
OWN_WINDOWS := 0,11 0,12 0,13 0,14 0,15 0,16 0,19 3,19 4,9 4,12 4,13 4,14 4,15 4,16 4,19
OWN_DRC_DECK := $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
# Stock rules are those that sign-off's draw lists on the level and, for the other levels, on the 1.0 GHz block,
# which make signs off first: a level's own draw may miss a stock rule that its windows show
OWN_DRC_STOCK ?= $(BUILD)/signoff-full/drc/violations.txt $(if $(GRADE)$(ECO),build/signoff-full/drc/violations.txt)
# An ECO layout adds every window that holds one of its cells or a wire of a net that it routed again
OWN_ECO_WINDOWS := $(if $(ECO),$(LAYOUT_DIR)/eco_windows.txt)
# The windows take about a minute each on one core, and an ECO layout adds up to 70 of them
OWN_WINDOW_TIMEOUT := 3000
# A new base layout, such as the compact derivative, takes every window that sign-off's draw left out instead,
# and an ECO on it the windows that the ECO touched and that the draw left out
OWN_UNDRAWN_WINDOWS := $(if $(GRADE_NEW_BASE),--undrawn $(BUILD)/signoff-full/drc $(if $(ECO),--undrawn-only))
OWN_WINDOW_LIST = $(sort $(if $(GRADE_NEW_BASE),,$(OWN_WINDOWS)) $(if $(OWN_ECO_WINDOWS),$(shell cat $(OWN_ECO_WINDOWS) 2>/dev/null)))
own-window-drc: $(OWN_ECO_WINDOWS)
	@timeout $(OWN_WINDOW_TIMEOUT) python3 signoff/checks/window_drc.py --gds $(FINAL_GDS) --deck $(OWN_DRC_DECK) --klayout "klayout -b" \
	  $(if $(OWN_WINDOW_LIST),--windows $(OWN_WINDOW_LIST)) $(OWN_UNDRAWN_WINDOWS) \
	  --stock $(OWN_DRC_STOCK) \
	  --work $(OWN_DIR)/window_drc --jobs 8 --timeout $(OWN_TIMEOUT); \
	  status=$$?; if [ $$status -eq 124 ]; then echo "window-drc FAIL: timed out after $(OWN_WINDOW_TIMEOUT) s"; fi; exit $$status

$(LAYOUT_DIR)/eco_windows.txt: $(FINAL_DEF) flow/eco_windows.py
	python3 flow/eco_windows.py --start $(ECO_START)/final.def --final $(FINAL_DEF) --nets $(LAYOUT_DIR)/rerouted_nets.txt \
	  --lef $(ECO_LEFS) --out $@

# Read a new base layout's hand-off views back as an integrator would, in the own checks, so that a listed miss
# does not stop the run
own-handoff-read:
	@$(MAKE) --no-print-directory handoff-read

# Hold the spare cells of the final database to their groups, ties, open outputs, places and reach; a spare-cell
# ECO holds them to the start's places, and the spares that its map uses to their new connections
OWN_SPARE_ENV := $(if $(filter spare,$(ECO_KIND)),SPARE_MAP=$(SPARE_MAP) SPARE_PLACES=$(ECO_START)/spares.txt)
own-spare-cells:
	@mkdir -p $(OWN_DIR)
	@set -o pipefail; $(LAYOUT_ENV) $(OWN_SPARE_ENV) CHECK_STAGE=$(OWN_STAGE) CHECK_ONLY=spares timeout $(OWN_TIMEOUT) $(PNR) -log $(OWN_DIR)/spare_cells.log \
	  flow/check_floorplan.tcl | grep --line-buffered -E "^check |floorplan checks"; $(OWN_TIMED_OUT)

# Count the SLVT cells of the netlist
own-slvt-share:
	@$(OWN_PYTHON) signoff/checks/slvt_share.py --netlist $(OWN_NETLIST) --limit $(OWN_SLVT_LIMIT_PCT); $(OWN_TIMED_OUT)

# Take the loop latency from the RTL and from the integration run that measures it
own-loop-latency: integration-test
	@$(OWN_PYTHON) signoff/checks/loop_latency.py --rtl $(filter %/hurley_ssbi.sv,$(RTL_FILES)) \
	  --logs $(CONTROL_UNIT_DIR)/integration_workload.log --limit $(OWN_LOOP_LIMIT_CYCLES); $(OWN_TIMED_OUT)

# Report the core utilization of the layout
own-utilization:
	@mkdir -p $(OWN_DIR)
	@set -o pipefail; $(OWN_ROUTER) -log $(OWN_DIR)/utilization.log signoff/checks/utilization.tcl | grep --line-buffered "^utilization"; \
	  $(OWN_TIMED_OUT)

# Hold the pins to their edges and their order
own-pin-sides:
	@mkdir -p $(OWN_DIR)
	@set -o pipefail; $(OWN_ROUTER) -log $(OWN_DIR)/pin_sides.log signoff/checks/pin_sides.tcl | grep --line-buffered "^pin-sides"; \
	  $(OWN_TIMED_OUT)

# Time the layout with the router where the sign-off run has not
own-setup-paths:
	@mkdir -p $(OWN_DIR)
	@if [ -s $(OWN_SIGNOFF_TIMING)/sta.tsv ]; then \
	  echo "setup-paths: taking the sign-off run's paths from $(OWN_SIGNOFF_TIMING)/sta.tsv"; \
	else \
	  set -o pipefail; rm -f $(OWN_DIR)/setup_paths.tsv; \
	  $(OWN_ROUTER) -log $(OWN_DIR)/setup_paths.log signoff/checks/setup_paths.tcl | grep --line-buffered "^setup-paths"; \
	  $(OWN_TIMED_OUT); \
	fi

# Look for fan-out registers at the start of the worst setup paths
own-fanout-paths: own-setup-paths
	@$(OWN_PYTHON) signoff/checks/fanout_paths.py --paths $(OWN_PATHS) --patterns signoff/checks/fanout_registers.txt \
	  --netlist $(OWN_NETLIST) --count $(OWN_WORST_PATHS); $(OWN_TIMED_OUT)

# Hold the functional setup slack to scan_out non-negative
own-scan-out-slack: own-setup-paths
	@$(OWN_PYTHON) signoff/checks/scan_out_slack.py --paths $(OWN_PATHS); $(OWN_TIMED_OUT)

# The 1.2 GHz grade follows the 1.0 GHz block, then the counter ECO on each, then the compact derivative and its
# spare-cell ECO, one sign-off at a time
ifeq ($(GRADE)$(ECO),)
signoff: $(addprefix signoff-,$(ECO_GRADES) clip $(addprefix clip-,$(ECO_GRADES)) compact sat-compact)
endif

# An ECO layout's sign-off also proves its netlist against the patched RTL, reads its hand-off views back and
# holds its abstract to the grade's released one; a spare-cell ECO also reports the masks that it changed
ifneq ($(ECO),)
signoff: eco-equivalence handoff-read handoff-compare $(if $(filter spare,$(ECO_KIND)),mask-report)
endif

# Compare the ECO's GDS with its start's, layer by layer, failing on a base layer or a mask outside the plan
SPARE_MASKS := V1 M2 V2 M3
MASK_REPORT := $(HANDOFF_DIR)/masks.txt
.PHONY: mask-report own-masks
mask-report: $(MASK_REPORT)
$(MASK_REPORT): $(FINAL_GDS) $(ECO_START)/final.gds flow/mask_diff.py
	@mkdir -p $(dir $@)
	python3 flow/mask_diff.py --released $(ECO_START)/final.gds --new $(FINAL_GDS) --expect $(SPARE_MASKS) --out $@

own-masks:
	@$(MAKE) --no-print-directory mask-report

# Count real clipped symbols from 0 past the top of CLIPPED_SYMBOLS, which sign-off's runs cannot reach
OWN_LONG_TIMEOUT := 2400
own-long-count:
	@set -o pipefail; timeout $(OWN_LONG_TIMEOUT) $(MAKE) --no-print-directory bench-long | grep --line-buffered -E "^bench:|BENCH"; \
	  status=$$?; if [ $$status -eq 124 ]; then echo "long-count FAIL: timed out after $(OWN_LONG_TIMEOUT) s"; fi; exit $$status

