# Testbench

BENCH_DIR := $(BUILD)/bench
BENCH_TOP := hurley_ssbi_tb
BENCH_SOURCES := $(wildcard tb/*.sv tb/*.svh)
BENCH_MODELS := rtl/models/fakeregfile_64x64.sv rtl/models/fakeram7_64x28.sv tests/unit/models/ICGx1_ASAP7_75t_L.sv
BENCH_FILES = $(BENCH_MODELS) $(RTL_FILES) tb/$(BENCH_TOP).sv
BENCH_OPTIONS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	--x-initial unique --x-assign unique -Itb --top-module $(BENCH_TOP)

.PHONY: bench bench-four-state

# Build the two-state bench as sign-off does, from random initial values
$(BENCH_DIR)/obj/$(BENCH_TOP): $(BENCH_SOURCES) $(BENCH_MODELS) $(RTL_FILES) design.json
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building $(BENCH_TOP) on $(words $(RTL_FILES)) RTL files"
	$(SIM_VERILATE) $(BENCH_OPTIONS) --Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -20 $(BENCH_DIR)/build.log; exit 1; }

# Run every bench entry of design.json
bench: $(BENCH_DIR)/obj/$(BENCH_TOP)
	tb/run_bench.sh $(BENCH_DIR)/two-state $(BENCH_DIR)/obj/$(BENCH_TOP)

# Run them again in four states, with the 1 ns time unit that sign-off gives the bench
bench-four-state:
	@mkdir -p $(BENCH_DIR)
	tb/run_bench.sh $(BENCH_DIR)/four-state $(SIM) --timescale 1ns/1ps --top $(BENCH_TOP) -Itb $(BENCH_FILES)

# Table of the measured latencies and wait states from a folder of bench logs
LATENCY_LOGS ?= $(BENCH_DIR)/two-state
LATENCY_TABLE := $(BENCH_DIR)/latency_table.rst

.PHONY: latency-table
latency-table:
	python3 tb/latency_table.py $(LATENCY_LOGS) $(LATENCY_TABLE)
	@cat $(LATENCY_TABLE)
