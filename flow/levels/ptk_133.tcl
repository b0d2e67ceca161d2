# level ptk_133, the 133.3 MHz grade: its own choices over flow/settings.tcl; the released grade's layout reads none of them

# the stages read the cell Liberty revision that sign-off reads, so that repair works on the paths that sign-off sees
set cell_liberty_dir $platform/lib
