# level ptk_compact: scan shift mode, read by sign-off
source constraints/period_ptk_compact.sdc
source constraints/shift.sdc
