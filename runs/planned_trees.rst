Planned reset and scan-enable trees
===================================

The 133.3 MHz grade ``ptk_133`` builds its core reset (after the scan bypass in
``u_reset_core``, 6,893 RESET_B pins) and ``scan_en`` (10,705 SCE pins) as
planned buffer trees (``flow/buffer_tree.tcl``). The figures below compare the
grade's flow at ``a7f9664``, where repair buffers both nets, with the same flow
at ``162ffaa``. Both runs started from the same synthesized netlist and
floorplan and used eight threads. Timing is the flow's own, with
``constraints/ptk_133_flow.sdc``, in which ``scan_en`` is free and bounded by a
maximum delay of 8.0 ns. The reset figures are those of the recovery checks from
``u_reset_core.stage2`` to the RESET_B pins, and its arrival includes the launch
clock's latency once the tree is built.

Cause
-----

Timing-driven placement and ``repair_design`` buffer both nets as chains. At
placement the reset passed up to 24 buffers (1,218 in all) and reached its last
pin at 5.45 ns. ``scan_en`` passed up to 23 of 2,172 repeaters, 938 of them
inverters, and reached its last pin at 5.82 ns.

Fix
---

``planned_trees`` in ``flow/levels/ptk_133.tcl`` names the two nets. After
timing-driven placement the step takes the repeaters off each net (1,171 and
2,014), groups the sinks into eights by location, and builds the tree up to one
buffer beside the driver. The placement log reads::

   tree: u_reset_core, 5 levels, 1005 buffers (18 repeaters on 17 branches over 400.0 um), 6893 sinks
   tree: scan_en, 5 levels, 1562 buffers (30 repeaters on 19 branches over 400.0 um), 10705 sinks

Two earlier forms were dropped. With only the buffers kept, repair strung 313
more repeaters along the reset tree's branches, up to 27 deep, and the reset
still arrived at 5.40 ns. With the branches kept too but no repeaters and
``sg13g2_buf_4`` at the second level, repair warned at placement, after the
clock tree and at global route that switching neighbours could flip up to nine
nets ahead of reset pins, first the reset tree's root net (by 0.70 of the
supply). The chains drew no such warning. Repeaters on branches over 400 um and
``sg13g2_buf_8`` at the second level cleared every one of them.

.. list-table::
   :header-rows: 1

   * - figure
     - chains, placement
     - trees, placement
     - chains, clock tree
     - trees, clock tree
   * - reset buffers
     - 1,218
     - 1,005
     - 1,247
     - 1,005
   * - reset depth
     - 24
     - 10
     - 28
     - 10
   * - reset worst arrival (ns)
     - 5.449
     - 3.238
     - 7.094
     - 4.926
   * - reset slack (ns)
     - +1.475
     - +3.648
     - +1.582
     - +3.534
   * - ``scan_en`` buffers and inverters
     - 2,172
     - 1,563
     - 2,252
     - 1,563
   * - ``scan_en`` depth
     - 23
     - 14
     - 23
     - 14
   * - ``scan_en`` worst arrival (ns)
     - 5.815
     - 2.915
     - 5.738
     - 2.935
   * - ``scan_en`` slack (ns)
     - +1.768
     - +4.581
     - +1.858
     - +4.569

Depth counts every buffer from the driver to a pin, repeaters included, and the
``scan_en`` counts include its port buffer. After routing, on extracted wires,
the reset slack is +4.043 ns (chains +1.773) and the ``scan_en`` slack +5.169 ns
(chains +2.536). The largest transition on a tree net after routing is 0.51 ns (an SCE pin).

The rest of the design, from the stages' logs:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, TNS, hold (chains)
     - setup WNS, TNS, hold (trees)
     - loop slack (chains)
     - loop slack (trees)
   * - placement
     - +0.06, 0.00, -0.54
     - +0.15, 0.00, -0.54
     - +0.416
     - +0.397
   * - clock tree, after repair
     - +0.01, 0.00, +0.10
     - +0.01, 0.00, +0.10
     - +0.261
     - +0.070
   * - global route
     - +0.02, 0.00, +0.10
     - +0.02, 0.00, +0.10
     - +0.208
     - +0.199
   * - detailed route
     - +0.10, 0.00, +0.07
     - +0.08, 0.00, +0.06
     - +0.285
     - +0.360

Cells at placement fell from 54,778 to 54,153 and after the clock tree from
57,713 to 56,841. Cell area after routing rose from 1,999,183 to 2,009,262 um2
(0.5%), since the tree uses larger buffers. Detailed routing ended with no
violation in both runs.

The routed worst slack and the loop move by about 0.1 ns with any change before
repair, so the differences in the second table lie within that spread. The
trees without repeaters routed at -0.07 ns (loop +0.130), and with only the
rounding of the group split changed at +0.11 ns (loop +0.167), with one memory
output 0.01 pF over its limit after the clock tree that global route repaired. A
seven-buffer planned tree on ``rst_fabric`` alone, with nothing else changed,
routed at +0.10 ns in one run and at -0.07 ns (TNS -0.19 ns) in another, whose
group split was rounded the other way. After the clock-tree repair the worst
loop path runs from ``claimed[18]`` through three repair buffers in a row, and
the loop was back to +0.199 ns at global route.

``rst_fabric`` (43 pins, 60 MHz, six repair buffers in one level, slack
+15.1 ns) and ``scan_mode`` (six pins at the floorplan, one of them an inverter,
buffered only for its length) have no planned tree.

Checks and what was not run
---------------------------

The released level ``ptk``, rebuilt with these flow files from synthesis to
detailed route, gave a floorplan, placed, clock-tree and routed DEF, a
synthesized netlist and a routed netlist equal byte for byte to those of release
1.1 (``e863eea``). On the grade, ``make LEVEL=ptk_133 check-flow`` passed its 12
items, and ``make LEVEL=ptk_133 equivalence`` proved the placed netlist equal to
the RTL (exit 0). ``make LEVEL=ptk_133 scan-shift-routed`` stopped before simulating,
because ``scripts/scan_chains.py`` cannot write its cut copy of this grade's
routed netlist (``cannot rewire \u_track_out.skid_data[24]$_DFFE_PP0P_``). The
same happens on the grade's placed netlist and on both netlists of the run with
repair's chains, but not on the released level's. Run by hand, with a
copy of the script that leaves out the cut copy, the simulation shifted all nine
chains of the grade's routed netlist by exactly their length (``SCAN PASS``). Sign-off, the layout checks and the four-state check were not run
on the grade.
