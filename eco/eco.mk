# Functional ECOs

# The design file of the sources: the frozen one, or that of a patched copy, which an ECO layout or a grade
# built from patched sources (GRADE_SOURCE) names
SOURCE_NAME := $(or $(ECO_NAME),$(GRADE_SOURCE))
ECO_SOURCE := build/$(SOURCE_NAME)/src
DESIGN_FILE := $(if $(SOURCE_NAME),$(ECO_SOURCE)/design.json,design.json)
BENCH_SOURCE_DIR := $(if $(SOURCE_NAME),$(ECO_SOURCE)/tb,tb)
MODEL_SOURCE_DIR := $(if $(SOURCE_NAME),$(ECO_SOURCE)/model,model)

# Copy the frozen sources and apply the patches in name order, set by set: a patch set that builds on another
# names the sets that it stacks on, in order, itself last
ECO_PATCH_SETS_clip_saturate := clip_count clip_saturate
ECO_PATCH_SETS := $(or $(ECO_PATCH_SETS_$(SOURCE_NAME)),$(SOURCE_NAME))
ECO_PATCHES := $(foreach set,$(ECO_PATCH_SETS),$(sort $(wildcard eco/$(set)/*.patch)))
ECO_FOLDERS := rtl tb tests/cases model
ECO_FROZEN_FILES := design.json $(foreach folder,$(ECO_FOLDERS),$(shell find $(folder) -type f -not -name '*.pyc'))

.PHONY: eco-source
eco-source: $(if $(SOURCE_NAME),$(ECO_SOURCE)/design.json)

$(ECO_SOURCE)/design.json: eco/copy_source.py $(ECO_PATCHES) $(ECO_FROZEN_FILES)
	python3 eco/copy_source.py --patches $(ECO_PATCHES) --out $(ECO_SOURCE) $(ECO_FOLDERS)

# Edit list: the cones of the patched netlist that differ from the grade's frozen synthesized netlist
ECO_FROZEN_NETLIST := $(GRADE_BUILD)/synth/hurley_ssbi.v
ECO_DIFFERENCES := $(BUILD)/differences/report.json
ECO_EDITS := $(BUILD)/edits.tcl
ECO_TAG_clip := clip_
ECO_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef fakeram7_64x28.lef)

$(ECO_EDITS): flow/eco_cones.py $(ECO_DIFFERENCES) $(ECO_FROZEN_NETLIST)
	python3 flow/eco_cones.py --frozen $(ECO_FROZEN_NETLIST) --patched $(SYNTH_NETLIST) --differences $(ECO_DIFFERENCES) \
	  --lef $(ECO_LEFS) --tag $(ECO_TAG_$(ECO)) --tcl $@ --report $(BUILD)/cones.txt | grep -v "^endpoint"

.PHONY: eco-edits eco-equivalence
eco-edits: $(ECO_EDITS)

# Prove the ECO layout's netlist equal to the patched RTL, scan held off
eco-equivalence:
	@$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(BUILD)/layout/final.v

# The grade's final database, chains and views, which an ECO layout starts from, made by the grade's own rules
.PHONY: eco-grade-final
eco-grade-final:
	@$(MAKE) --no-print-directory final ECO=

ifneq ($(ECO),)
$(GRADE_BUILD)/layout/final.odb $(GRADE_BUILD)/layout/final.def $(GRADE_BUILD)/layout/chains.txt $(GRADE_BUILD)/handoff/hurley_ssbi.lef: eco-grade-final
endif

# Prove the patched synthesized netlist equal to the patched RTL, as CI does for the frozen design's placed netlist
.PHONY: eco-synth-equivalence
eco-synth-equivalence: $(SYNTH_NETLIST)
	@$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(SYNTH_NETLIST) EQUIV_DIR=$(BUILD)/equivalence-synth
