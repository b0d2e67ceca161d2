# level ptk_133: functional mode, read by synthesis and sign-off
source constraints/period_ptk_133.sdc
source constraints/func.sdc
