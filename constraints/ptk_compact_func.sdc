# level ptk_compact: functional mode, read by synthesis and sign-off
source constraints/period_ptk_compact.sdc
source constraints/func.sdc
