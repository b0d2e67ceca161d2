# level ptk_compact: layout stages, with scan_en and scan_mode free
source constraints/period_ptk_compact.sdc
source constraints/flow.sdc

# layout only: the memories' hold at the fast corner moves by about 0.1 ns between the global route's estimate and the
# extracted wires, so repair keeps 0.1 ns on their inputs rather than the clocks' 0.05 (as the released grade)
set_clock_uncertainty -hold 0.1 [get_pins {*u_macro/A_CLK *u_macro/B_CLK}]
