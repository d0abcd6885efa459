# Layout through placement

LAYOUT_DIR := $(BUILD)/layout
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(FUNC_SDC)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) GRADE_SDC=$(GRADE_SDC) SDC=$(LAYOUT_SDC) \
  GRADE_SETTINGS=$(GRADE_SETTINGS) PLATFORM_DIR=$(PLATFORM_DIR)
PLACED_DEF := $(LAYOUT_DIR)/detail_place.def
PLACED_NETLIST := $(LAYOUT_DIR)/detail_place.v

# Stages in order, each with its inputs besides its own script
LAYOUT_STAGES := floorplan grid scan_swap global_place scan_stitch detail_place
LAYOUT_COMMON := flow/setup.tcl flow/settings/design.tcl $(GRADE_SDC) $(LAYOUT_SDC) $(COMMON_SDC) $(GRADE_SETTINGS)
floorplan_INPUTS := $(LAYOUT_NETLIST) flow/settings/floorplan.tcl flow/pin_order.txt
grid_INPUTS := $(LAYOUT_DIR)/floorplan.odb flow/settings/grid.tcl
scan_swap_INPUTS := $(LAYOUT_DIR)/grid.odb flow/settings/scan.tcl
global_place_INPUTS := $(LAYOUT_DIR)/scan_swap.odb flow/settings/place.tcl
scan_stitch_INPUTS := $(LAYOUT_DIR)/global_place.odb flow/settings/scan.tcl
detail_place_INPUTS := $(LAYOUT_DIR)/scan_stitch.odb flow/settings/place.tcl

# A stage reruns when the content of its inputs changes: its sum file is rewritten only then.
define layout_stage
$(LAYOUT_DIR)/$(1).sum: flow/$(1).tcl $$($(1)_INPUTS) $(LAYOUT_COMMON) layout-always
	@mkdir -p $(LAYOUT_DIR)
	@{ echo "$(PNR)"; sha256sum $$(filter-out layout-always,$$^); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).sum
	@echo "layout: $(1)"
	@$(LAYOUT_ENV) $(PNR) -log $(LAYOUT_DIR)/$(1).log flow/$(1).tcl > /dev/null || { grep -v "STA-0440" $(LAYOUT_DIR)/$(1).log | tail -25; exit 1; }
	@grep "saved after" $(LAYOUT_DIR)/$(1).log
endef
ifeq ($(ECO),)
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))
endif

.PHONY: layout-always floorplan grid scan-swap global-place scan-stitch place flow-checks floorplan-check layout-report layout-picture
layout-always:

floorplan: $(LAYOUT_DIR)/floorplan.odb
grid: $(LAYOUT_DIR)/grid.odb
scan-swap: $(LAYOUT_DIR)/scan_swap.odb
global-place: $(LAYOUT_DIR)/global_place.odb
scan-stitch: $(LAYOUT_DIR)/scan_stitch.odb

place: $(LAYOUT_DIR)/detail_place.odb
	@cat $(LAYOUT_DIR)/bands.txt $(LAYOUT_DIR)/chains.txt $(LAYOUT_DIR)/detail_place.figures

# Constraints, macros and supplies of the placed design
flow-checks: $(LAYOUT_DIR)/detail_place.odb
	@$(LAYOUT_ENV) $(PNR) -log $(LAYOUT_DIR)/flow_checks.log flow/check_flow.tcl > /dev/null || { tail -25 $(LAYOUT_DIR)/flow_checks.log; exit 1; }
	@grep "flow checks" $(LAYOUT_DIR)/flow_checks.log

# Floorplan and scan targets of the placed design
floorplan-check: $(LAYOUT_DIR)/detail_place.odb
	@$(LAYOUT_ENV) $(PNR) -log $(LAYOUT_DIR)/floorplan_check.log flow/check_floorplan.tcl > /dev/null; \
	  status=$$?; grep -E "^check |floorplan checks|Error" $(LAYOUT_DIR)/floorplan_check.log; exit $$status

# Timing at the slow corner, worst paths, congestion and static drop of the placed design
layout-report: $(LAYOUT_DIR)/detail_place.odb
	@$(LAYOUT_ENV) $(PNR) -log $(LAYOUT_DIR)/report.log flow/report_place.tcl > /dev/null || { tail -25 $(LAYOUT_DIR)/report.log; exit 1; }
	@cat $(LAYOUT_DIR)/report/figures.txt $(LAYOUT_DIR)/report/bands.txt

# Picture of the placed design, drawn by OpenROAD from the DEF
layout-picture: $(LAYOUT_DIR)/detail_place.odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PLACED_DEF) \
	  PICTURE=$(LAYOUT_DIR)/placement.png PICTURE_RESOLUTION=0.25 openroad -exit -no_splash flow/picture.tcl

# Back end: clock tree to the final database

BACKEND_STAGES := clock_tree repair_timing global_route detail_route eco final
BACKEND_SCENES := flow/scenes.tcl flow/settings/corners.tcl
clock_tree_INPUTS := $(LAYOUT_DIR)/detail_place.odb flow/settings/place.tcl flow/settings/clock.tcl flow/settings/scan.tcl $(FLOW_HOOKS)/clock_tree.tcl
repair_timing_INPUTS := $(LAYOUT_DIR)/clock_tree.odb flow/settings/place.tcl flow/settings/clock.tcl flow/settings/repair.tcl $(BACKEND_SCENES)
global_route_INPUTS := $(LAYOUT_DIR)/repair_timing.odb flow/settings/clock.tcl flow/settings/route.tcl $(BACKEND_SCENES)
detail_route_INPUTS := $(LAYOUT_DIR)/global_route.odb flow/settings/clock.tcl flow/settings/route.tcl $(BACKEND_SCENES)
eco_INPUTS := $(LAYOUT_DIR)/detail_route.odb flow/settings/clock.tcl flow/settings/repair.tcl flow/settings/route.tcl $(BACKEND_SCENES) $(FLOW_HOOKS)/eco.tcl
final_INPUTS := $(LAYOUT_DIR)/eco.odb flow/settings/final.tcl
LAYOUT_ENV += FLOW_HOOKS=$(FLOW_HOOKS)
ifeq ($(ECO),)
$(foreach stage,$(BACKEND_STAGES),$(eval $(call layout_stage,$(stage))))
else ifeq ($(ECO_KIND),spare)

# A spare-cell ECO changes metal alone on the grade's final database: the map's connections, the old wiring
# trimmed off the pins that left their nets, the new connections routed in a scratch database that holds every
# other wire, those routes spliced in, and the final database
ECO_START := $(GRADE_BUILD)/layout
SPARE_MAP := eco/$(ECO_NAME)/spares.tcl
SPARE_ENV = $(LAYOUT_ENV) ECO_START=$(ECO_START) SPARE_MAP=$(SPARE_MAP)
SPARE_START_SUM := eco/$(ECO_NAME)/start.sha256
spare_edit_INPUTS := flow/spare_edit.tcl flow/spare_procs.tcl $(ECO_START)/final.odb $(ECO_START)/final.def $(SPARE_MAP) $(SPARE_START_SUM) \
  flow/settings/final.tcl $(LAYOUT_COMMON)
spare_trim_INPUTS := flow/spare_wires.py $(LAYOUT_DIR)/spare_edit.def $(LAYOUT_DIR)/spare_edit.txt
spare_route_INPUTS := flow/spare_route.tcl flow/settings/spare_route.tcl flow/settings/route.tcl $(LAYOUT_DIR)/spare_trim.def \
  $(LAYOUT_DIR)/spare_anchors.txt $(LAYOUT_DIR)/spare_edit.txt $(LAYOUT_COMMON)
spare_splice_INPUTS := flow/spare_wires.py $(LAYOUT_DIR)/spare_trim.def $(LAYOUT_DIR)/spare_route.def $(LAYOUT_DIR)/spare_edit.txt \
  $(LAYOUT_DIR)/spare_released.txt
final_INPUTS := flow/spare_final.tcl flow/spare_procs.tcl $(LAYOUT_DIR)/spare_splice.def $(LAYOUT_DIR)/spare_properties.txt \
  $(LAYOUT_DIR)/spare_scan.txt $(SPARE_MAP) $(BACKEND_SCENES) $(FLOW_HOOKS)/spare_check.tcl flow/settings/clock.tcl \
  flow/settings/route.tcl flow/settings/final.tcl $(LAYOUT_COMMON)
spare_edit_COMMAND = sha256sum --quiet --check <(sed 's|  .*|  $(ECO_START)/final.def|' $(SPARE_START_SUM)) \
  || { echo "spare-edit: $(ECO_START)/final.def is not the released start that $(SPARE_START_SUM) names"; exit 1; }; \
  echo "spare-edit: the start database is the released one ($$(cut -c1-16 $(SPARE_START_SUM)))"; \
  $(SPARE_ENV) $(PNR) -log $(LAYOUT_DIR)/spare_edit.log flow/spare_edit.tcl > /dev/null \
  || { grep -v "STA-0440" $(LAYOUT_DIR)/spare_edit.log | tail -25; exit 1; }; grep -E "^spare-edit:|saved after" $(LAYOUT_DIR)/spare_edit.log
# The trim runs again under four other string-hash seeds and must give the same files: a pick that followed a set's
# order once moved an anchor between M2 and M3 from one run to the next
SPARE_TRIM = python3 flow/spare_wires.py trim --input $(LAYOUT_DIR)/spare_edit.def --edits $(LAYOUT_DIR)/spare_edit.txt \
  --top-layer $(SPARE_TOP_LAYER)
spare_trim_COMMAND = PYTHONHASHSEED=0 $(SPARE_TRIM) --output $(LAYOUT_DIR)/spare_trim.def --report $(LAYOUT_DIR)/spare_trim.txt \
  --anchors $(LAYOUT_DIR)/spare_anchors.txt || exit 1; \
  mkdir -p $(LAYOUT_DIR)/spare_trim_seeds; \
  for seed in 1 2 3 4; do \
    PYTHONHASHSEED=$$seed $(SPARE_TRIM) --output $(LAYOUT_DIR)/spare_trim_seeds/spare_trim.def \
      --report $(LAYOUT_DIR)/spare_trim_seeds/spare_trim.txt --anchors $(LAYOUT_DIR)/spare_trim_seeds/spare_anchors.txt > /dev/null || exit 1; \
    for file in spare_trim.def spare_trim.txt spare_anchors.txt; do \
      cmp -s $(LAYOUT_DIR)/$$file $(LAYOUT_DIR)/spare_trim_seeds/$$file \
      || { echo "spare-trim: $$file differs under string-hash seed $$seed"; exit 1; }; \
    done; \
  done; echo "spare-trim: the same files under string-hash seeds 0 to 4"
spare_route_COMMAND = $(SPARE_ENV) $(PNR) -log $(LAYOUT_DIR)/spare_route.log flow/spare_route.tcl > /dev/null \
  || { grep -v "STA-0440" $(LAYOUT_DIR)/spare_route.log | tail -25; exit 1; }; grep -E "^spare-route:|saved after" $(LAYOUT_DIR)/spare_route.log
spare_splice_COMMAND = python3 flow/spare_wires.py splice --input $(LAYOUT_DIR)/spare_trim.def --routed $(LAYOUT_DIR)/spare_route.def \
  --edits $(LAYOUT_DIR)/spare_edit.txt --released $(LAYOUT_DIR)/spare_released.txt --output $(LAYOUT_DIR)/spare_splice.def \
  --report $(LAYOUT_DIR)/spare_splice.txt --rerouted $(LAYOUT_DIR)/rerouted_nets.txt
final_COMMAND = $(SPARE_ENV) $(PNR) -log $(LAYOUT_DIR)/final.log flow/spare_final.tcl > /dev/null \
  || { grep -v "STA-0440" $(LAYOUT_DIR)/final.log | tail -25; exit 1; }; grep -E "^spare-final:|saved after" $(LAYOUT_DIR)/final.log
# The highest metal that the change may touch; the routing layers are in flow/settings/spare_route.tcl
SPARE_TOP_LAYER := $(lastword $(subst -, ,$(shell awk '$$1 == "set" && $$2 == "spare_route_layers" { print $$3 }' flow/settings/spare_route.tcl)))

# Each step runs again only when the content of its inputs changes; the outputs of each step are these files
spare_edit_OUTPUTS := spare_edit.def spare_edit.txt spare_properties.txt spare_scan.txt
spare_trim_OUTPUTS := spare_trim.def spare_anchors.txt
spare_route_OUTPUTS := spare_route.def spare_released.txt
spare_splice_OUTPUTS := spare_splice.def rerouted_nets.txt
final_OUTPUTS := final.odb final.def final.v final_physical.v spares.txt
define spare_step
$(LAYOUT_DIR)/$(1).sum: $$($(1)_INPUTS) layout-always
	@mkdir -p $(LAYOUT_DIR)/report
	@{ echo "$(PNR)"; sha256sum $$(filter-out layout-always,$$^); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$(addprefix $(LAYOUT_DIR)/,$$($(1)_OUTPUTS)) &: $(LAYOUT_DIR)/$(1).sum
	@echo "layout: $(ECO_NAME) $(1)"
	@$$($(1)_COMMAND)
endef
$(foreach step,spare_edit spare_trim spare_route spare_splice final,$(eval $(call spare_step,$(step))))

# The scan chains are the start's, which the change leaves alone
$(LAYOUT_DIR)/chains.txt: $(ECO_START)/chains.txt
	cp $< $@
views: $(LAYOUT_DIR)/chains.txt
else

# An ECO layout comes from the grade's final database and the ECO's edit list in two stages: the edit, placed
# and routed, then the routed repair, fill and final database
ECO_START := $(GRADE_BUILD)/layout
ECO_ENV = $(LAYOUT_ENV) ECO_START=$(ECO_START) ECO_EDITS=$(ECO_EDITS)
eco_edit_SCRIPT := flow/functional_eco.tcl
eco_edit_INPUTS := $(ECO_START)/final.odb $(ECO_EDITS) $(BACKEND_SCENES) flow/settings/clock.tcl flow/settings/repair.tcl \
  flow/settings/route.tcl flow/settings/scan.tcl flow/settings/final.tcl
final_SCRIPT := flow/functional_eco_final.tcl
final_INPUTS := $(LAYOUT_DIR)/eco_edit.odb $(ECO_START)/chains.txt $(ECO_EDITS) $(BACKEND_SCENES) flow/settings/clock.tcl \
  flow/settings/repair.tcl flow/settings/route.tcl flow/settings/scan.tcl flow/settings/final.tcl $(FLOW_HOOKS)/eco.tcl

define eco_stage
$(LAYOUT_DIR)/$(1).sum: $$($(1)_SCRIPT) $$($(1)_INPUTS) $(LAYOUT_COMMON) layout-always
	@mkdir -p $(LAYOUT_DIR)
	@{ echo "$(PNR)"; sha256sum $$(filter-out layout-always,$$^); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).sum
	@echo "layout: $(ECO_NAME) $(1)"
	@$$(ECO_ENV) $(PNR) -log $(LAYOUT_DIR)/$(1).log $$($(1)_SCRIPT) > /dev/null || { grep -v "STA-0440" $(LAYOUT_DIR)/$(1).log | tail -25; exit 1; }
	@grep -E "^eco:|saved after" $(LAYOUT_DIR)/$(1).log
endef
$(foreach stage,eco_edit final,$(eval $(call eco_stage,$(stage))))
endif

.PHONY: clock-tree repair-timing global-route route eco
clock-tree: $(LAYOUT_DIR)/clock_tree.odb
repair-timing: $(LAYOUT_DIR)/repair_timing.odb
global-route: $(LAYOUT_DIR)/global_route.odb
route: $(LAYOUT_DIR)/detail_route.odb
eco: $(LAYOUT_DIR)/eco.odb

# GDS, merged by KLayout from the kit's cell layouts, the macros left as their abstracts
FINAL_DEF := $(LAYOUT_DIR)/final.def
FINAL_GDS := $(LAYOUT_DIR)/final.gds

$(FINAL_GDS): $(LAYOUT_DIR)/final.odb flow/gds.py
	@echo "layout: gds"
	@PLATFORM_DIR=$(PLATFORM_DIR) python3 flow/gds.py $(FINAL_DEF) $@ > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/gds.log; exit 1; }
	@grep "^gds:" $(LAYOUT_DIR)/gds.log

# Hand-off views: GDS, abstract, timing views, parasitics, netlists, constraints, pins, chains and clock arrivals
HANDOFF_DIR := $(BUILD)/handoff
VIEW_WORK_DIR := $(BUILD)/views
VIEW_CORNERS := SS TT FF
SHIFT_VIEW_CORNERS := SS FF
HANDOFF_SPEF := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/spef/hurley_ssbi_$(corner).spef)
HANDOFF_SDC := $(HANDOFF_DIR)/sdc/hurley_ssbi.func.sdc $(HANDOFF_DIR)/sdc/hurley_ssbi.shift.sdc
FUNC_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/lib/hurley_ssbi_$(corner).lib)
SHIFT_VIEWS := $(foreach corner,$(SHIFT_VIEW_CORNERS),$(HANDOFF_DIR)/lib/hurley_ssbi_shift_$(corner).lib)
HANDOFF_CLOCKS := $(HANDOFF_DIR)/clocks.txt
HANDOFF_ENV = $(LAYOUT_ENV) HANDOFF_DIR=$(HANDOFF_DIR) VIEW_WORK_DIR=$(VIEW_WORK_DIR)

# Run one router session of the hand-off and print its progress lines: name, script, log, settings
define handoff_session
@echo "views: $(1)"
@mkdir -p $(VIEW_WORK_DIR)
@$(HANDOFF_ENV) $(4) $(PNR) -log $(VIEW_WORK_DIR)/$(3).log $(2) > /dev/null || { tail -25 $(VIEW_WORK_DIR)/$(3).log; exit 1; }
@grep -E "^(views|handoff-sdc|parasitics):" $(VIEW_WORK_DIR)/$(3).log
endef

# Extract once; the kit has one set of extraction rules, so every corner's file holds the same figures
$(HANDOFF_SPEF) &: $(LAYOUT_DIR)/final.odb flow/parasitics.tcl
	@mkdir -p $(HANDOFF_DIR)/spef
	$(call handoff_session,parasitics,flow/parasitics.tcl,parasitics,SPEF=$(VIEW_WORK_DIR)/final.spef)
	@for spef in $(HANDOFF_SPEF); do cp $(VIEW_WORK_DIR)/final.spef $$spef; done

# Resolve each mode's reference registers at SS, TT and FF together, and leave out the port drivers
$(HANDOFF_SDC): $(HANDOFF_DIR)/sdc/hurley_ssbi.%.sdc: $(GRADE_SDC) constraints/hurley_ssbi.%.sdc $(COMMON_SDC) $(LAYOUT_DIR)/final.odb \
    $(HANDOFF_DIR)/spef/hurley_ssbi_SS.spef flow/handoff_sdc.tcl flow/settings/corners.tcl
	@mkdir -p $(HANDOFF_DIR)/sdc
	$(call handoff_session,$* constraints,flow/handoff_sdc.tcl,sdc_$*,HANDOFF_MODE=$* SPEF=$(HANDOFF_DIR)/spef/hurley_ssbi_SS.spef)

# Write each mode and corner's timing view in a session of its own, so that no other corner's delays leak in
VIEW_INPUTS := $(LAYOUT_DIR)/final.odb flow/views.tcl flow/settings/corners.tcl

$(FUNC_VIEWS): $(HANDOFF_DIR)/lib/hurley_ssbi_%.lib: $(HANDOFF_DIR)/sdc/hurley_ssbi.func.sdc $(HANDOFF_DIR)/spef/hurley_ssbi_%.spef $(VIEW_INPUTS)
	$(call handoff_session,func $*,flow/views.tcl,views_func_$*,VIEW_MODE=func VIEW_CORNER=$*)

$(SHIFT_VIEWS): $(HANDOFF_DIR)/lib/hurley_ssbi_shift_%.lib: $(HANDOFF_DIR)/sdc/hurley_ssbi.shift.sdc $(HANDOFF_DIR)/spef/hurley_ssbi_%.spef $(VIEW_INPUTS)
	$(call handoff_session,shift $*,flow/views.tcl,views_shift_$*,VIEW_MODE=shift VIEW_CORNER=$*)

# Gather the clock arrivals that the functional sessions measured, one corner each
$(HANDOFF_CLOCKS): $(FUNC_VIEWS)
	@{ echo "# hurley_ssbi clock insertion delay in ps from the clock pin, functional mode, derates of the constraints"; \
	  printf "%-8s %-4s %-9s %6s %9s %9s %9s\n" clock corner sinks pins earliest mean latest; \
	  cat $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK_DIR)/clocks_$(corner).txt); } > $@
	@cat $@

.PHONY: gds views handoff final route-picture
gds: $(FINAL_GDS)

views: $(FUNC_VIEWS) $(SHIFT_VIEWS) $(HANDOFF_CLOCKS) $(FINAL_GDS)
	@cp $(FINAL_GDS) $(HANDOFF_DIR)/hurley_ssbi.gds
	@cp $(LAYOUT_DIR)/final.v $(HANDOFF_DIR)/hurley_ssbi.v
	@cp $(LAYOUT_DIR)/final_physical.v $(HANDOFF_DIR)/hurley_ssbi_physical.v
	@cp flow/pin_order.txt $(HANDOFF_DIR)/pin_order.txt
	@cp $(LAYOUT_DIR)/chains.txt $(HANDOFF_DIR)/scan_chains.txt
	$(if $(GRADE_NEW_BASE),@cp $(LAYOUT_DIR)/spares.txt $(HANDOFF_DIR)/spare_cells.txt)
	@ls $(HANDOFF_DIR) $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/sdc/cell

handoff: views

final: $(LAYOUT_DIR)/final.odb gds views

# Picture of the routed design, drawn by OpenROAD from the final DEF
route-picture: $(LAYOUT_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FINAL_DEF) \
	  PICTURE=$(LAYOUT_DIR)/layout.png PICTURE_RESOLUTION=0.3 openroad -exit -no_splash flow/picture.tcl

# Integrator's read: the views, the abstract, the netlist and the constraints in fresh sessions, block and cell
HANDOFF_READ_DIR := $(BUILD)/handoff-read
HANDOFF_READER ?= $(PNR)

.PHONY: handoff-read
handoff-read: views
	@python3 flow/read_handoff.py --reader "$(HANDOFF_READER)" --script flow/read_handoff.tcl --handoff $(HANDOFF_DIR) \
	  --work $(HANDOFF_READ_DIR) --platform $(PLATFORM_DIR)

# An ECO layout's abstract against its grade's released one: outline, pins and blockages
.PHONY: handoff-compare
handoff-compare: views $(GRADE_BUILD)/handoff/hurley_ssbi.lef
	python3 flow/compare_lef.py --released $(GRADE_BUILD)/handoff/hurley_ssbi.lef --new $(HANDOFF_DIR)/hurley_ssbi.lef

# Setup slack and SLVT share by unit of the routed database; UNITS_DB and UNITS_SPEF may name another grade's layout
UNITS_DB ?= $(LAYOUT_DIR)/eco.odb
UNITS_SPEF ?= $(LAYOUT_DIR)/eco.spef
UNITS_REPORT ?= $(LAYOUT_DIR)/report/units.txt

.PHONY: unit-report
unit-report:
	@mkdir -p $(dir $(UNITS_REPORT))
	@$(LAYOUT_ENV) UNITS_DB=$(UNITS_DB) UNITS_SPEF=$(UNITS_SPEF) UNITS_REPORT=$(UNITS_REPORT) $(PNR) -log $(UNITS_REPORT:.txt=.log) flow/report_units.tcl > /dev/null || { tail -25 $(UNITS_REPORT:.txt=.log); exit 1; }
	@cat $(UNITS_REPORT)

# Checksums of the final database's DEF, netlists and GDS, the GDS without its write times, to hold a rebuild to a release
.PHONY: layout-checksums
layout-checksums: $(FINAL_GDS)
	@sha256sum $(FINAL_DEF) $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final_physical.v $(FINAL_GDS)
	@python3 flow/gds_checksum.py $(FINAL_GDS)

# Floorplans of the 1.0 GHz block and the compact derivative side by side at one scale, from their final DEFs
.PHONY: floorplan-picture
floorplan-picture:
	python3 flow/floorplan_picture.py --platform $(PLATFORM_DIR) --out doc/images/floorplan.png \
	  --level hurley_ssbi build/layout/final.def build/layout/bands.txt \
	  --level hurley_ssbi_compact build/compact/layout/final.def build/compact/layout/bands.txt \
	  build/compact/layout/spares.txt
