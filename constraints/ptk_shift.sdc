# level ptk: scan shift mode, read by sign-off
source constraints/period_ptk.sdc
source constraints/shift.sdc
