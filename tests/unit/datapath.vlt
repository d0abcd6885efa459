`verilator_config
// E / 2048 is all that the slicer reads of the rounded E
lint_off -rule UNUSEDSIGNAL -file "*canceller.sv" -match "*next_equalized_*"
