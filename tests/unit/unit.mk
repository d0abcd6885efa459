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
