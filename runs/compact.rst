Compact derivative: floorplan and closure runs
==============================================

Records of the runs that decided the compact derivative ``ptk_compact`` and
its wall-margin revision ``ptk_compact_eco``: the released grade's RTL,
memories, clocks, modes and limits on a die of at most 2,972,000 um2
(``signoff/ptk_compact.limits.toml``). Each run below was made in the working
tree with ``make LEVEL=ptk_compact`` at the commit named, from synthesis up
(the stages redo only what their inputs' content changes); the layout figures
come from the stage logs, ``scripts/floorplan_map.py`` and the partial
sign-off runs named (``make LEVEL=ptk_compact signoff-timing``, ``eco-check``
and ``path-classes`` on them). The whole sign-off runs are in
``runs/signoff.rst``. Every run's row is in ``runs/runs.csv``.

Outline
-------

The outline is set on the site and row grid in ``flow/levels/ptk_compact.tcl``
(``frozen_die``, ``frozen_core``): 4,494 sites by 354 rows, a core of
2,157.12 x 1,338.12 um (2.886 mm2, 1.612:1) inside the released margins of
10.08 and 11.34 um, and a die of 2,177.28 x 1,360.80 um, 2,962,843 um2 at
1.600:1, 9,157 um2 under the goal. ``scripts/outline.py`` keeps it, and
``make LEVEL=ptk_compact check-floorplan`` compares the die with the locked
goal (item ``outline_goal``); it was seen to fail on a copy of the placed DEF
with the die 50 um taller (3,071,707 um2, ``tests/cases/die_over_goal.py``).

Floorplan
---------

``flow/parts.tcl`` shares the core's width out among three parts from each
part's cell area (with scan flops, from ``make cells``) at the placement
density of 0.62 over the band's height of 915.44 um, and adds the blob lists'
keep-out to the labeler's part (``build/ptk_compact/parts.tcl``):

.. list-table::
   :header-rows: 1

   * - part
     - units
     - cells with scan flops
     - width at 0.62
     - span (core x, um)
   * - west
     - pixel input, registration, background
     - 270,470 um2
     - 476.5 um
     - 10.1 to 540.5
   * - middle
     - labeler, with the lists' keep-out of 202,121 um2
     - 343,689 um2
     - 826.3 um
     - 540.5 to 1,460.1
   * - east
     - tracker, output buffer, history, registers, bridge, resets
     - 360,583 um2
     - 635.3 um
     - 1,460.1 to 2,167.2

The widths sum to 1,938 um, and the 2,157 um of core are shared out in the
same proportions (1.113 times). The memory rows are the released ones, built
from the core's corners by the same rules (``flow/macros.tcl``), with 20 um
halos and 40 um channels; the blob lists stand at the centre of the middle
part, x 702 to 1,298 um.

Floorplan 1: lists at the centre of the labeler's part (commit 85ef2f0's
settings, spare pitch 150 um). At global route: setup +0.93 ns, hold +0.10
ns, loop +0.966 ns (layout estimates), 63 gcells over their adjusted
capacity, at most 2 tracks over and all with free tracks, 7 of them over the
run queue and line buffer. Kept.

Floorplan 2: lists against the east border of the labeler's part
(``list_part_side east``), to shorten the wires from the lists to the tracker.
At global route: setup +0.72 ns, loop +0.740 ns, and 410 gcells over their
adjusted capacity, up to 7 tracks over. The congestion map
(``scripts/floorplan_map.py``) put them all at the lists' east end, where the
channel between the lists opens into the densest part of the tracker: the
lists' pins face that channel, so their wires and the tracker's meet there.
The lists went back to the part's centre; the setting stays as an option.

Final floorplan (commit 0388003), ``runs/ptk_compact_congestion.png``: cell
density in blue, the parts' borders orange, the run queue and line buffer
green with the box of 90% of their cells, gcells over capacity red.

.. image:: ptk_compact_congestion.png
   :width: 600

Read on the placed DEF and the global route's congestion report against the
released grade's, ``build/ptk`` as rebuilt at the same commit, whose routed
DEF equals release 1.4's (``python3 scripts/floorplan_map.py --def
build/ptk_compact/place.def --parts build/ptk_compact/parts.tcl --congestion
build/ptk_compact/groute_congestion.rpt --reference build/ptk/place.def``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``ptk_compact``
     - ``ptk`` (release 1.4)
   * - standard cells on the flow's rows after placement and repair
     - 1.072 of 1.816 mm2, 59.0%
     - 1.073 of 2.560 mm2, 41.9%
   * - placed density of the parts, west, middle, east
     - 58.9%, 59.0%, 59.1%
     - (no parts)
   * - run queue and line buffer, density of the box of 90% of their 3,088 cells
     - 60.0%, x 90 to 1,582 um
     - 57.4%, x 393 to 1,796 um
   * - gcells over adjusted capacity after the global route's repair
     - 88, at most 3 tracks, none over the run queue and line buffer
     - 57, at most 3 tracks, 1 over them
   * - wire of the nets on the four banks' pins (1,197 nets, half perimeter)
     - 54.9 mm
     - 52.2 mm
   * - wire of the blob lists' words, memory pins and capture registers (567 nets)
     - 49.4 mm
     - 45.6 mm
   * - pixel pins to the banks' pins (between their middles)
     - 852 um
     - 852 um
   * - list capture registers to the tracker's ``pre`` registers
     - 632 um
     - 461 um

Placement spreads every part at about the same density, so no part holds
more than its rows: the cells of the units do not keep to their parts (2,007
of 4,201 named cells of the west units and 2,455 of 4,145 of the labeler stand
inside their part, 3,548 of 3,618 of the east units). The list words' wires
are 8% longer than the released ones, because the lists stand 100 um further
west in a core 250 um narrower; the class ``labeler_to_tracker`` keeps
+0.906 ns at sign-off (below).

Utilization on the rows that the flow cuts (1.816 mm2): 53.7% at the
floorplan (0.975 mm2 of cells with scan flops, synthesis buffers removed),
59.0% after placement and repair, 62.6% routed (``check-layout``), against
the plan's 56% and 62%. Placement's density is 0.62, the released grade's,
with about 6 points for spares, ties, hold cells and the tree.

Spares and the tap cluster
--------------------------

At the released pitch of 150 um the smaller core held 40 spare groups
outside the tracker region, 989 spares (2.2% of the logic cells); a pitch of
110 um gives 76 groups and 1,187 spares, the released count. The revision's
patch isolates a base net of under 1.5 ns of slack from its distant new loads
with a spare buffer, which in release 1.4 stood 99 to 147 um from the drivers
(``build/eco/patch/report.txt``). Four runs decided where the derivative's
buffers stand; each row is the patch's report on the routed base, with the
partial sign-off's worst setup slack of base and revision.

.. list-table::
   :header-rows: 1

   * - run
     - tap cluster and isolation rule
     - nets to isolate, nearest free buffer from the driver
     - setup, base / revision
   * - ECO 1
     - cluster by the A2 registers (116 um from them on average); buffer only
       within 40 um of the driver and nearer than the loads
     - 5 nets, 85 to 133 um: none isolated
     - +0.592 / +0.539 ns
   * - ECO 2
     - cluster by the drivers of the A2 registers' D inputs
     - 5 nets, 84 to 134 um (the buffers at the cluster's east end): none
     - +0.543 / +0.493 ns
   * - ECO 3
     - six buffers in a cluster of their own by those drivers
     - 5 nets, 52 to 103 um: none
     - (not timed)
   * - ECO 4
     - one buffer beside each of the 14 drivers (driver spares, in the
       channel between the lists where those drivers stand)
     - 10 nets isolated, buffers 3 to 18 um from their drivers
     - +0.604 / +0.538 ns

The drivers stand in the channel between the blob lists, which the spare grid
and the clusters keep out of, and they spread over about 100 um, so no
cluster outside the channel came within 40 um of them. ECO 4 is kept
(commit 85ef2f0 with the driver spares, 1,197 spares). In ECO 4 the net
``_03000_`` of ``sg13g2_a22oi_1`` ``_36961_``, the driver that cost release
1.4's revision 0.286 ns, feeds its three new loads 85 um away through
``spare_tapd_buf_2``, 3 um from it. The class ``labeler_to_tracker`` keeps
+0.906 ns in the base and +0.896 ns in the revision (``make path-classes`` on
both partial runs): the revision loses 0.010 ns on that path. Its worst path
is the association loop, +0.538 ns against the base's +0.688 ns.

The clock spread
----------------

The first clean-clone record run (commit 5d1d24a) stopped at ``make
check-layout``: the routed ``clk_core`` registers spread over 0.201 ns
against 0.20 (1.650 to 1.851 ns). The working tree's check had last run on
floorplan 1 (0.168 ns), before the driver spares. Early routed leaves now
take a delay buffer (``routed_leaf_spread`` 0.18, as the 133.3 MHz grade):
155 registers on 58 leaves under 1.671 ns, and a spread of 0.187 ns (commit
0388003). Setup at the route stage's estimate went from +0.76 to +0.72 ns.

Hold
----

The routed base holds 1,366 hold buffers against release 1.4's 1,003, 36%
more, since the shorter wires leave less natural hold margin at the fast
corner.

The released levels
-------------------

Every script that the released levels read and that this work changed
(``flow/macros.tcl``, ``flow/settings.tcl``, ``flow/spares.tcl``,
``flow/place.tcl``, ``scripts/outline.py``, ``scripts/eco_patch.py``)
leaves them as they were: built again in the working tree at commit 85ef2f0's
content, the routed DEFs of ``ptk``, ``ptk_eco``, ``ptk_133`` and
``ptk_133_eco`` equal release 1.4's byte for byte (SHA-256), as do the
patch edits of ``ptk_eco``. Only the patch report's text gained each
isolating buffer's distance from its driver.

Record runs
-----------

The record runs of both levels in a clean clone of commit 0388003 ended with
``SIGNOFF PASS`` (``runs/signoff.rst``): the base +0.631 ns of setup on the
association loop, +0.065 ns of hold, 21.009 mW, 0.052% of IR drop; the
revision +0.492 ns on the loop, 184 spares and 8 base cells rewired (192 of
300), the least free share a21oi with 140 of 183 overall. The class
``labeler_to_tracker`` keeps +0.900 ns in the base and +0.890 ns in the
revision: the revision's loss on the path that cost release 1.4's revision
0.286 ns is 0.010 ns. The patch isolates 10 base nets, each through a driver
spare 3 to 18 um from its driver.

