# Tool command lines

export FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib $(ASAP7_LIB_DIR)/fakeram7_64x28.lib

# RTL and constraints
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))' 2>/dev/null)
COMMON_SDC := constraints/hurley_ssbi.common.sdc
FUNC_SDC := constraints/hurley_ssbi.func.sdc
SHIFT_SDC := constraints/hurley_ssbi.shift.sdc

# Simulator
SIM := poppy sim --threads 4
SIM_VERILATE := poppy verilate -j 4

# Router, with OpenROAD's command line
PNR := laypnr -threads 4 -no_init -no_splash -exit

# Synthesis
SYNTH := gatesyn
SYNTH_DIR := $(or $(GRADE_SYNTH_BUILD),$(BUILD))/synth
SYNTH_NETLIST := $(SYNTH_DIR)/hurley_ssbi.v
# Threshold flavours and effort of each grade: the 1.0 GHz block maps to LVT alone; the 1.2 GHz grade mixes in
# SLVT, which synthesis then takes where LVT falls short, and searches harder
SYNTH_VT_hurley_ssbi := LVT
SYNTH_EFFORT_hurley_ssbi := medium
SYNTH_VT_hurley_ssbi_1g2 := LVT SLVT
SYNTH_EFFORT_hurley_ssbi_1g2 := high
SYNTH_VT_hurley_ssbi_compact := LVT
SYNTH_EFFORT_hurley_ssbi_compact := medium
SYNTH_VT ?= $(SYNTH_VT_$(GRADE_LEVEL))
SYNTH_EFFORT ?= $(SYNTH_EFFORT_$(GRADE_LEVEL))

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(GRADE_SDC) $(FUNC_SDC) $(COMMON_SDC) tools/synthesize.tcl $(DESIGN_FILE) tools/tools.mk
	@test -n "$(RTL_FILES)" || { echo "synth: design.json lists no RTL files"; exit 1; }
	@echo "synth: $(words $(RTL_FILES)) RTL files, $(SYNTH_VT) cells, $(SYNTH_EFFORT) effort, constraints $(GRADE_SDC) $(FUNC_SDC)"
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_VT="$(SYNTH_VT)" SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH) tools/synthesize.tcl $(SYNTH_DIR) $(GRADE_SDC) $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@if grep -E "SDC-[0-9]+\] [^:]*\.sdc:" $(SYNTH_DIR)/synth.log; then echo "synth: a constraint failed or matched nothing"; rm -f $@; exit 1; fi
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/cells_by_unit.txt

# Equivalence of the last netlist of the CI flow with the RTL, scan held off
EQUIV := eqcheck
EQUIV_DIR := $(BUILD)/equivalence
EQUIV_NETLIST ?= $(BUILD)/layout/detail_place.v
EQUIV_TEST_MODE ?= 0

.PHONY: equivalence
equivalence: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	@echo "equivalence: reference from $(words $(RTL_FILES)) RTL files"
	$(SYNTH) ref --top hurley_ssbi --lib $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(addprefix --lib ,$(MACRO_LIBS)) --remove-port scan_out --findings $(EQUIV_DIR)/in/reference.found -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	tclsh tools/equivalence_job.tcl $(EQUIV_NETLIST) $(SYNTH_DIR)/stages $(EQUIV_DIR) $(ASAP7_LIB_DIR) $(EQUIV_TEST_MODE)
	@echo "equivalence: $(EQUIV_NETLIST) against the RTL"
	cd $$(readlink -f $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; grep -E "Verdict" eqcheck.out; exit $$status

# Router hooks of the back-end stages: the router's own options, kept apart from the OpenROAD scripts
FLOW_HOOKS := tools/hooks

# Simulator on a netlist, with the kit's cell models as a library and the cells' timing off
KIT_VERILOG_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS := $(wildcard $(KIT_VERILOG_DIR)/asap7sc7p5t_*.v) $(KIT_VERILOG_DIR)/empty.v
SIM_NETLIST := $(SIM) -nospecify $(addprefix -v ,$(KIT_CELL_MODELS))

# Simulations of the own sign-off checks: scan shift on the netlist, four-state resets on the RTL and the netlist
OWN_SCAN_SIM := $(SIM_NETLIST) --top scan_shift_tb
OWN_RESET_SIM := $(SIM) --top reset_unknown_tb
OWN_RESET_NETLIST_SIM := $(SIM_NETLIST) --top reset_unknown_tb

# Gate-level loading run in test mode: the bench on a netlist, from unknown flops, all ones and three random draws
OWN_TEST_MODE_SIM := $(SIM_NETLIST) --top hurley_ssbi_tb -I$(BENCH_SOURCE_DIR) --timescale 1ns/1ps
OWN_TEST_MODE_STARTS := unknown= ones=-initreg,1 random1=-initreg,random:1 random2=-initreg,random:2 random3=-initreg,random:3

# Functional ECO: compare the patched synthesized netlist with the grade's frozen one, register by register.
# The run ends with no answer, since the new registers have no partner, and its report names the points that differ.
ECO_DIFFERENCE_LIBS := $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(foreach vt,$(SYNTH_VT),$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) $(MACRO_LIBS)

$(ECO_DIFFERENCES): $(SYNTH_NETLIST) $(ECO_FROZEN_NETLIST)
	rm -rf $(dir $@)
	mkdir -p $(dir $@)in
	cp $(SYNTH_NETLIST) $(dir $@)in/patched.v
	cp $(ECO_FROZEN_NETLIST) $(dir $@)in/frozen.v
	@echo "eco-differences: $(SYNTH_NETLIST) against $(ECO_FROZEN_NETLIST)"
	cd $$(readlink -f $(dir $@)) && $(EQUIV) in/patched.v in/frozen.v --top hurley_ssbi $(addprefix --lib ,$(ECO_DIFFERENCE_LIBS)) \
	  --paired --clock core_clk --clock fab_clk --threads 4 --report report.json --log eqcheck.log > eqcheck.out 2>&1; \
	  status=$$?; grep -E "^(EQUIVALENT|NOT|INCONCLUSIVE)|diagnosis" eqcheck.out; \
	  if [ $$status -eq 0 ]; then echo "eco-differences: the netlists are equal, so the patch changes nothing"; exit 1; fi; \
	  python3 -c 'import json, sys; r = json.load(open("report.json")); sys.exit(0 if r["diagnosis"]["failing"] or r["diagnosis"]["unmatched"] else 1)' \
	  || { echo "eco-differences: the report names no differing point and no new register"; exit 1; }
