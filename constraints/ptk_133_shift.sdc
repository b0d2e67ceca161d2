# level ptk_133: scan shift mode, read by sign-off
source constraints/period_ptk_133.sdc
source constraints/shift.sdc
