# level ptk: functional mode, read by synthesis and sign-off
source constraints/period_ptk.sdc
source constraints/func.sdc
