# level ptk_133, the 133.3 MHz grade: its own choices over flow/settings.tcl; the released grade's layout reads none of them

# the stages read the cell Liberty revision that sign-off reads, so that repair works on the paths that sign-off sees
set cell_liberty_dir $platform/lib

# the released level's signal pins, so that a chip can take either grade in the same place
set pin_placement flow/pins_released.tcl

# repair estimates wires as sign-off extracts them, so that the wire-heavy paths from the labeler to the tracker are not 0.12 ns short
set estimate_signoff_wires 1

# the core reset and scan_en get planned trees, because repair's chains on them run 24 and 23 buffers deep and take
# 5.4 and 5.8 ns at placement; rst_fabric (43 pins at 60 MHz) and scan_mode (six pins, one an inverter) stay with repair
set planned_trees {u_reset_core scan_en}

# repair aims 0.15 ns past zero, so that the revision's patch finds room on the labeler-to-tracker paths and the loop
set setup_margin 0.15

# the memory reads set the floor at 7.5 ns: each memory's clock pin goes about 0.15 ns up its branch, paid from the paths into it
set memory_clock_advance 0.15

# the revision's new cells at the median of their nets, so that the association loop keeps its gates together,
# and a base net that the patch loads gets a buffer before the new loads where its slack falls under 0.3 ns
set eco_place_rule median
set eco_isolate_slack 0.3

# routed leaves that come early take a buffer: the tree builder's wire estimates left the routed registers 1.644 to
# 1.872 ns apart, 0.228 ns against 0.20, with 295 registers on 40 leaves under 1.692 ns; the layout tool's routed repair
# evened them but took the memories' advance with it and the latest register to 2.13 ns against 2.0
set routed_leaf_spread 0.18
