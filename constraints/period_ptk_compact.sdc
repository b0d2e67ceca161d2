# level ptk_compact, the compact derivative of the released grade, 117.6 MHz: the one core period of the level and of
# its revision, the released grade's; every figure tied to it derives from it as in constraints/period_ptk.sdc
set core_period 8.5
