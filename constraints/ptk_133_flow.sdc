# level ptk_133: layout stages, with scan_en and scan_mode free
source constraints/period_ptk_133.sdc
source constraints/flow.sdc
