# hurley-ssbi engine

.DEFAULT_GOAL := all
SHELL := /bin/bash

# Grades of the block, each with its level name, build folder, constraint setting (the core_clk period)
# and sign-off configuration. The 1.0 GHz block builds in build/; GRADE=1g2 builds the 1.2 GHz grade in
# build/1g2, and flow/settings/LEVEL.tcl, where it exists, sets the layout settings in which it differs.
# GRADE=compact builds the compact derivative in build/compact: the patched sources of the clipped-symbol
# counter (GRADE_SOURCE), synthesized whole at the 1.0 GHz setting, in a smaller strip of its own.
GRADES := 1g2 compact
GRADE ?=
GRADE_LEVEL := hurley_ssbi$(if $(GRADE),_$(GRADE))
GRADE_BUILD := build$(if $(GRADE),/$(GRADE))
GRADE_CONSTRAINTS_compact := hurley_ssbi
GRADE_SOURCE_compact := clip_count
GRADE_SOURCE := $(GRADE_SOURCE_$(GRADE))
# The derivative takes the patched sources' synthesis at the 1.0 GHz setting as it is, so it shares that netlist
GRADE_SYNTH_BUILD_compact := build/clip_count
# An ECO on the derivative synthesizes its own patched copy in its own build folder
GRADE_SYNTH_BUILD := $(if $(ECO),,$(GRADE_SYNTH_BUILD_$(GRADE)))
# The derivative is a new base layout, so it carries spare cells, and its own window check takes every window
# that sign-off's draw leaves out
GRADE_NEW_BASE_compact := yes
GRADE_NEW_BASE := $(GRADE_NEW_BASE_$(GRADE))
GRADE_SDC := constraints/$(or $(GRADE_CONSTRAINTS_$(GRADE)),$(GRADE_LEVEL)).grade.sdc
GRADE_SETTINGS := $(wildcard flow/settings/$(GRADE_LEVEL).tcl)

# Functional ECOs on each frozen grade's routed database, each with a patched copy of the frozen sources.
# ECO=clip builds the clipped-symbol counter in BUILD/clip_count as level LEVEL_clip: make signoff-clip.
# ECO=sat, on the compact derivative alone, makes the count saturate and clear on write from the derivative's
# spare cells, in metal alone, as level hurley_ssbi_compact_sat in build/compact/clip_saturate:
# make signoff-sat-compact.
ECOS := clip sat
ECO_GRADES := 1g2
ECO ?=
ECO_NAME_clip := clip_count
ECO_NAME_sat := clip_saturate
# The counter ECO adds cells by a functional patch; the saturating count is made in metal from spare cells
ECO_KIND_sat := spare
ECO_KIND := $(ECO_KIND_$(ECO))
ECO_NAME := $(ECO_NAME_$(ECO))
LEVEL := $(GRADE_LEVEL)$(if $(ECO),_$(ECO))
BUILD := $(GRADE_BUILD)$(if $(ECO),/$(ECO_NAME))
ifeq ($(wildcard signoff/$(LEVEL).toml),)
$(error no level $(LEVEL): signoff/$(LEVEL).toml is missing)
endif

include eco/eco.mk
include tools/tools.mk
include model/model.mk
include tests/unit/unit.mk
-include eco/clip_saturate/unit.mk
include tb/bench.mk
# The patched copy's own bench, where its tb folder brings one
-include $(BENCH_SOURCE_DIR)/bench_patched.mk
include flow/flow.mk
include signoff/signoff.mk

.PHONY: all test
all: place

test: model-test unit-test bench

# TARGET-GRADE makes TARGET of that grade, beside the 1.0 GHz targets: make place-1g2, make signoff-compact.
# A grade built from patched sources copies them first.
define grade_targets
%-$(1):
	@$$(MAKE) --no-print-directory eco-source GRADE=$(1)
	@$$(MAKE) --no-print-directory $$* GRADE=$(1)
endef
ifeq ($(GRADE),)
$(foreach grade,$(GRADES),$(eval $(call grade_targets,$(grade))))
endif

# TARGET-clip makes TARGET of the ECO layout, after the patched copy of the sources: make signoff-clip
define eco_targets
%-$(1):
	@$$(MAKE) --no-print-directory eco-source ECO=$(1)
	@$$(MAKE) --no-print-directory $$* ECO=$(1)
endef
ifeq ($(ECO),)
$(foreach eco,$(ECOS),$(eval $(call eco_targets,$(eco))))
endif

# Run every testbench entry with core_clk at the grade's period, which its constraint setting gives;
# the bench takes the first period it is given, ahead of the one that the runner adds from design.json
GRADE_PERIOD_NS = $(shell awk '$$1 == "set" && $$2 == "core_clk_period" { print $$3 / 1000 }' $(GRADE_SDC))

.PHONY: bench-at-grade
bench-at-grade: $(BENCH_DIR)/obj/$(BENCH_TOP)
	@test -n "$(GRADE_PERIOD_NS)" || { echo "bench-at-grade: no core_clk period in $(GRADE_SDC)"; exit 1; }
	tb/run_bench.sh $(BENCH_DIR)/at-grade $(BENCH_DIR)/obj/$(BENCH_TOP) +period_ns=$(GRADE_PERIOD_NS)
	@grep -h "^bench: run" $(BENCH_DIR)/at-grade/*.log | sort -u | head -3
