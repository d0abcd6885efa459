# Layout through placement

LAYOUT_DIR := $(BUILD)/layout
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(FUNC_SDC)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) PLATFORM_DIR=$(PLATFORM_DIR)
PLACED_DEF := $(LAYOUT_DIR)/detail_place.def
PLACED_NETLIST := $(LAYOUT_DIR)/detail_place.v

# Stages in order, each with its inputs besides its own script
LAYOUT_STAGES := floorplan grid scan_swap global_place scan_stitch detail_place
LAYOUT_COMMON := flow/setup.tcl flow/settings/design.tcl $(LAYOUT_SDC) $(COMMON_SDC)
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
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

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
