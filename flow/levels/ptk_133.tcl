# level ptk_133, the 133.3 MHz grade: its own choices over flow/settings.tcl; the released grade's layout reads none of them

# the stages read the cell Liberty revision that sign-off reads, so that repair works on the paths that sign-off sees
set cell_liberty_dir $platform/lib

# the revision's new cells at the median of their pins, so that the association loop keeps its gates together
set eco_place_rule median
# and a base net that the patch loads gets a buffer in front of the new loads where its slack falls under 0.3 ns
set eco_isolate_slack 0.3

# the memory reads set the floor at 7.5 ns: each memory's clock pin goes about 0.15 ns up its branch, paid from the paths into it
set memory_clock_advance 0.15

# repair aims 0.15 ns past zero, so that the revision's patch finds room on the labeler-to-tracker paths and the loop
set setup_margin 0.15

# repair estimates wires as sign-off extracts them, so that the wire-heavy paths from the labeler to the tracker are not 0.12 ns short
set estimate_signoff_wires 1
