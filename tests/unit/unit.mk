# tests/unit

# Periphery: synchronizers, resets, clock gate, register interface, decision egress
PERIPHERY_UNIT_DIR := $(BUILD)/periphery
PERIPHERY_RESET_FILES := tests/unit/reset_sync_tb.sv rtl/sync_bit.sv rtl/reset_sync.sv rtl/reset_control.sv
PERIPHERY_GATE_FILES := tests/unit/clock_gate_tb.sv rtl/clock_gate.sv tests/unit/models/ICGx1_ASAP7_75t_L.sv
PERIPHERY_REGISTER_FILES := tests/unit/register_interface_tb.sv rtl/ahb_slave.sv rtl/cdc_handshake.sv \
	rtl/register_bank.sv rtl/reset_control.sv rtl/reset_sync.sv rtl/sync_bit.sv
PERIPHERY_EGRESS_FILES := tests/unit/decision_egress_tb.sv rtl/decision_egress.sv

# Run a test bench, show its progress and require its closing line with no failure
define periphery_unit_run
	@mkdir -p $(PERIPHERY_UNIT_DIR)
	@echo "unit: $(1)"
	$(SIM) $(2) 2>&1 | tee $(PERIPHERY_UNIT_DIR)/$(1).log; test $${PIPESTATUS[0]} -eq 0
	@grep -qE '^[0-9]+ passed, 0 failed$$' $(PERIPHERY_UNIT_DIR)/$(1).log || { echo "unit: $(1) gave no passing summary"; exit 1; }
endef

.PHONY: unit-test unit-reset-sync unit-clock-gate unit-register-interface unit-decision-egress
unit-test: unit-reset-sync unit-clock-gate unit-register-interface unit-decision-egress

unit-reset-sync:
	$(call periphery_unit_run,reset_sync,$(PERIPHERY_RESET_FILES))

unit-clock-gate:
	$(call periphery_unit_run,clock_gate,$(PERIPHERY_GATE_FILES))

unit-register-interface:
	$(call periphery_unit_run,register_interface,$(PERIPHERY_REGISTER_FILES))

unit-decision-egress:
	$(call periphery_unit_run,decision_egress,$(PERIPHERY_EGRESS_FILES))

# Datapath: transform datapath, squarer, canceller and their leaves
PYTHON ?= python3
DATAPATH_UNIT_DIR := $(BUILD)/datapath/unit
DATAPATH_SEED ?= 1
DATAPATH_VECTORS := tests/unit/datapath_vectors.py
DATAPATH_LINT := verilator --lint-only -Wall tests/unit/datapath.vlt
DATAPATH_TRANSFORM_FILES := rtl/transform_datapath.sv rtl/radix4_butterfly.sv rtl/round_saturate.sv \
	rtl/complex_multiplier.sv rtl/twiddle_rom.sv
DATAPATH_SQUARER_FILES := rtl/squarer.sv rtl/round_saturate.sv
DATAPATH_SLICER_FILES := rtl/qam_slicer.sv
DATAPATH_CANCELLER_FILES := rtl/canceller.sv rtl/round_saturate.sv rtl/complex_multiplier.sv rtl/qam_slicer.sv \
	rtl/coefficient_ram.sv rtl/models/fakeram7_64x28.sv

# Lint a unit, write its vectors from the model, run its testbench and require a clean summary
define datapath_unit_run
	@mkdir -p $(DATAPATH_UNIT_DIR)/$(1)
	@echo "unit: $(1), lint"
	$(DATAPATH_LINT) --top-module $(1) $(2)
	$(PYTHON) $(DATAPATH_VECTORS) $(1) $(DATAPATH_UNIT_DIR)/$(1) --seed $(DATAPATH_SEED)
	@echo "unit: $(1), simulation"
	$(SIM) --top $(1)_tb tests/unit/$(1)_tb.sv $(2) +vectors=$(DATAPATH_UNIT_DIR)/$(1)/vectors.hex \
		+tables=$(DATAPATH_UNIT_DIR)/$(1)/tables.hex 2>&1 | tee $(DATAPATH_UNIT_DIR)/$(1)/$(1).log; \
		test $${PIPESTATUS[0]} -eq 0
	@grep -qE '^[0-9]+ passed, 0 failed$$' $(DATAPATH_UNIT_DIR)/$(1)/$(1).log || \
		{ echo "unit: $(1) gave no passing summary"; exit 1; }
endef

.PHONY: unit-transform-datapath unit-squarer unit-qam-slicer unit-canceller unit-twiddle-rom
unit-test: unit-twiddle-rom unit-qam-slicer unit-transform-datapath unit-squarer unit-canceller

unit-transform-datapath:
	$(call datapath_unit_run,transform_datapath,$(DATAPATH_TRANSFORM_FILES))

unit-squarer:
	$(call datapath_unit_run,squarer,$(DATAPATH_SQUARER_FILES))

unit-qam-slicer:
	$(call datapath_unit_run,qam_slicer,$(DATAPATH_SLICER_FILES))

unit-canceller:
	$(call datapath_unit_run,canceller,$(DATAPATH_CANCELLER_FILES))

# The committed twiddle table must equal what the model gives now
unit-twiddle-rom:
	@mkdir -p $(DATAPATH_UNIT_DIR)
	$(PYTHON) tests/unit/gen_twiddle_rom.py $(DATAPATH_UNIT_DIR)/twiddle_rom.sv
	diff rtl/twiddle_rom.sv $(DATAPATH_UNIT_DIR)/twiddle_rom.sv
	@echo "unit: twiddle_rom matches the model"

# Control: bank model, bank addressing with the crossbars, and the engine integration
CONTROL_UNIT_DIR := $(BUILD)/control/unit
CONTROL_BANK_FILES := tests/unit/fakeregfile_64x64_tb.sv rtl/models/fakeregfile_64x64.sv
CONTROL_ADDRESSING_FILES := tests/unit/bank_addressing_tb.sv rtl/bank_addressing.sv rtl/working_memory.sv \
	rtl/bank_ram.sv rtl/models/fakeregfile_64x64.sv
CONTROL_INTEGRATION_FILES := tests/integration/hurley_ssbi_integration_tb.sv $(RTL_FILES) rtl/models/fakeregfile_64x64.sv \
	rtl/models/fakeram7_64x28.sv tests/unit/models/ICGx1_ASAP7_75t_L.sv

# Integration runs: every case, then stalls on both ports and a stream without an isolated first symbol
CONTROL_INTEGRATION_RUNS := corners iter1 iter3 load0 load6 mixed random rewrite workload \
	workload:+isolated=0 workload:+source_stall=30:+sink_stall=50:+seed=3 random:+source_stall=60:+sink_stall=80:+seed=5 \
	mixed:+isolated=0:+sink_stall=90:+seed=7 rewrite:+source_stall=10:+sink_stall=10:+seed=9 \
	random:+malformed=1:+seed=11 workload:+core_reset=1:+seed=13 workload:+decision_stall=10 \
	mixed:+decision_stall=4:+isolated=0

# Run a test bench, show its progress and require its closing line
define control_unit_run
	@mkdir -p $(CONTROL_UNIT_DIR)
	@echo "unit: $(1)"
	$(SIM) --top $(1)_tb $(2) 2>&1 | tee $(CONTROL_UNIT_DIR)/$(1).log; test $${PIPESTATUS[0]} -eq 0
	@grep -qE '^[0-9]+ passed, 0 failed$$' $(CONTROL_UNIT_DIR)/$(1).log || { echo "unit: $(1) gave no passing summary"; exit 1; }
endef

.PHONY: unit-bank-model unit-bank-addressing integration-test
unit-test: unit-bank-model unit-bank-addressing integration-test

unit-bank-model:
	$(call control_unit_run,fakeregfile_64x64,$(CONTROL_BANK_FILES))

unit-bank-addressing:
	$(call control_unit_run,bank_addressing,$(CONTROL_ADDRESSING_FILES))

# Each run must end with INTEGRATION PASS and print the loop latency it measured at the banks
integration-test:
	@test -n "$(RTL_FILES)" || { echo "integration: design.json lists no RTL files"; exit 1; }
	@mkdir -p $(CONTROL_UNIT_DIR)
	@for run in $(CONTROL_INTEGRATION_RUNS); do \
		name=$$(echo $$run | tr ':+=' '___'); \
		echo "integration: $$(echo $$run | tr ':' ' ')"; \
		$(SIM) --top hurley_ssbi_integration_tb $(CONTROL_INTEGRATION_FILES) +case=$$(echo $$run | tr ':' ' ') \
			> $(CONTROL_UNIT_DIR)/integration_$$name.log 2>&1; status=$$?; \
		grep -E "^FIGURE|checked|^ERROR" $(CONTROL_UNIT_DIR)/integration_$$name.log | head -12; \
		test $$status -eq 0 && grep -q "^INTEGRATION PASS" $(CONTROL_UNIT_DIR)/integration_$$name.log \
			&& grep -q "^FIGURE loop_latency_cycles 10$$" $(CONTROL_UNIT_DIR)/integration_$$name.log \
			|| { echo "integration: $$run failed, see $(CONTROL_UNIT_DIR)/integration_$$name.log"; exit 1; }; \
	done
	@echo "integration: $(words $(CONTROL_INTEGRATION_RUNS)) runs passed"

# Mutant survivors: each one, applied to a copy of the RTL, must fail an assertion of the bench runs
ASSERTION_MUTANT_DIR := $(BUILD)/assertion-mutants

.PHONY: assertion-mutants
unit-test: assertion-mutants

assertion-mutants:
	$(PYTHON) tests/unit/assertion_mutants.py --work $(ASSERTION_MUTANT_DIR) --models $(BENCH_MODELS) \
		--build "$(SIM_VERILATE) $(BENCH_OPTIONS)"
