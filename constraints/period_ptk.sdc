# level ptk, the released grade, 117.6 MHz: the one core period of the level and of its revision
# every figure tied to it derives from it: the clk_core clock and the bridge's four crossing bounds (one period each),
# the association loop's bound and the scan ports' budget in func (half the period each)
set core_period 8.5
