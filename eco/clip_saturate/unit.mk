# Saturating clipped-symbol count: unit test of the stacked copy's register bank

SATURATE_UNIT_DIR := $(BUILD)/unit
SATURATE_UNIT_FILES := eco/clip_saturate/register_bank_saturate_tb.sv $(ECO_SOURCE)/rtl/register_bank.sv

.PHONY: unit-saturate

# Run the bench on the copy and require its closing lines with no failure
unit-saturate:
	@test "$(ECO_NAME)" = clip_saturate || { echo "unit-saturate: run it on the stacked copy, as make unit-saturate-sat-compact"; exit 1; }
	@test -f $(ECO_SOURCE)/rtl/register_bank.sv || { echo "unit-saturate: $(ECO_SOURCE)/rtl/register_bank.sv is missing"; exit 1; }
	@mkdir -p $(SATURATE_UNIT_DIR)
	@echo "unit: register_bank_saturate on $(ECO_SOURCE)/rtl/register_bank.sv"
	$(SIM) --top register_bank_saturate_tb $(SATURATE_UNIT_FILES) 2>&1 | tee $(SATURATE_UNIT_DIR)/register_bank_saturate.log; \
		test $${PIPESTATUS[0]} -eq 0
	@grep -qE '^[0-9]+ passed, 0 failed$$' $(SATURATE_UNIT_DIR)/register_bank_saturate.log \
		&& grep -q '^REGISTER BANK SATURATE PASS$$' $(SATURATE_UNIT_DIR)/register_bank_saturate.log \
		|| { echo "unit: register_bank_saturate gave no passing summary"; exit 1; }
