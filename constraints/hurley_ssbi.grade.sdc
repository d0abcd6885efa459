# hurley_ssbi grade setting

# Set the core_clk period in ps, read ahead of each mode's constraints. The functional clock, the bounds
# of the core reset and of the crossings into core_clk, and the core scan and test port budgets follow it.
set core_clk_period 1000
