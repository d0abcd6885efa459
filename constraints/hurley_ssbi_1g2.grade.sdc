# hurley_ssbi_1g2, the 1.2 GHz grade: its setting, read ahead of each mode's constraints

# core_clk period in ps. The functional clock, the bounds of the core reset and of the crossings into
# core_clk, and the budgets of the core scan ports and test inputs follow it.
set core_clk_period 833
