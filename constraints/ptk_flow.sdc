# level ptk: layout stages, with scan_en and scan_mode free
source constraints/period_ptk.sdc
source constraints/flow.sdc
