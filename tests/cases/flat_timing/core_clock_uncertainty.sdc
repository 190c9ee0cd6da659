# Functional mode with too much core_clk uncertainty

source constraints/llr_top.func.sdc

# Take more setup uncertainty than the period, so that every core_clk path fails.
set_clock_uncertainty -setup 900.0 [get_clocks core_clk]
