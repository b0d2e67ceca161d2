# level ptk_133, the 133.3 MHz grade: its own choices over flow/settings.tcl; the released grade's layout reads none of them

# the stages read the cell Liberty revision that sign-off reads, so that repair works on the paths that sign-off sees
set cell_liberty_dir $platform/lib

# the core reset and scan_en get planned trees, because repair's chains on them run 24 and 23 buffers deep and take
# 5.4 and 5.8 ns at placement; rst_fabric (43 pins at 60 MHz) and scan_mode (six pins, one an inverter) stay with repair
set planned_trees {u_reset_core scan_en}
