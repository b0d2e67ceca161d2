# clocks: the core period is the level's (constraints/period_LEVEL.sdc)
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period 16.666 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
