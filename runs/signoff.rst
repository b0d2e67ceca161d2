Whole sign-off runs
===================

Nine whole runs of ``signoff run signoff/ptk.toml`` were made on the routed
block at ``NUM_SLOTS`` = 24, both modes (``func`` and ``shift``) at the slow,
typical and fast corners, with 8 cores. The fourth and later runs were each
part of one ``make signoff`` from a clean checkout, which judged the wall-margin
revision too, and the sixth and later judged the 133.3 MHz grade and its
revision beside them.

First run
---------

The first run (routed layout of commit 40339d5, 34 minutes) passed 26 checks
and failed four:

.. code-block:: text

   FAIL  structure    5 of 7 items passed
         fail unread_input: 3 unread inputs not listed under [[allow]]: ahb_haddr[0], ahb_haddr[1], ahb_hwdata[31]
   FAIL  crossings    2 of 4 items passed
         fail unlisted/func: 1048 crossings with no [[crossing]] entry
         fail unlisted/shift: 7915 crossings with no [[crossing]] entry
   FAIL  gatesim      0 of 22 items passed
         fail synth/test=workload: fails from seed2, ones: BENCH FAIL workload:
           during the fabric reset ahb_hreadyout must be high and ahb_hresp low
   FAIL  record       (no runs/signoff.csv)

The unread inputs had been listed as a range that the check does not expand,
and bit 31 of the write data feeds no register. The crossings were the
bridge's, as ``doc/clocking.rst`` lists them, with no entries yet. In ``shift``
the reset synchronisers are bypassed, so the raw resets reach every register,
and the two clocks are asynchronous in capture too. Both were answered in the
configuration: the request and acknowledge as synchronisers, the held
transfer and the read word as qualified by them, the resets as reset
crossings in ``func``, and an entry of scheme ``other`` for test mode, whose
reason is the integration rule that a capture pattern pulses one clock only.
The gate-level runs start from random and all-ones states, and the testbench
asserted both resets at time zero with no falling edge, so the asynchronous
resets never acted, and it judged the outputs before the first reset. The
testbench now raises both resets for 1 ns before it lowers them, and judges
nothing before that. ``signoff run --only structure,crossings`` and
``--only gatesim`` then passed (11 of 11 crossings items, 22 of 22 gate-level
runs).

Second run
----------

Between the runs the clock tree was rebuilt with a skew bound of 0.08 ns
(``runs/layout_checks.rst``), since the project's own check measured a spread
of 0.238 ns against its 0.2 ns target. The second run (commit 3566fe9, 39
minutes, with ``--record``) gave:

.. code-block:: text

   SIGNOFF PASS ptk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The check lines are in ``runs/signoff_verdicts.txt`` and the recorded figures in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
   * - setup slack, slow_1p08V_125C (ns)
     - +0.734
     - +2.102
   * - setup slack, typ_1p20V_25C (ns)
     - +1.741
     - +4.377
   * - setup slack, fast_1p32V_m40C (ns)
     - +2.096
     - +5.649
   * - hold slack, slow_1p08V_125C (ns)
     - +0.232
     - +0.337
   * - hold slack, typ_1p20V_25C (ns)
     - +0.152
     - +0.188
   * - hold slack, fast_1p32V_m40C (ns)
     - +0.070
     - +0.094

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - DRC markers (main and extra rules)
     - 0
   * - LVS
     - 13 of 13 items passed
   * - router violations
     - 0
   * - power on the workload, typical corner
     - 46.05 mW (clock 14.49 mW, memories 4.08 mW, leakage 0.02 mW)
   * - static IR drop, fed over the 32 TopMetal1 pin shapes of each rail
     - 0.769 mV, 0.064% of the supply
   * - clock latency and skew, ``clk_core``, slow corner
     - 1.805 ns, 0.146 ns
   * - port skew
     - 0.075 ns
   * - utilization of the core
     - 55.4%
   * - die
     - 2,426.88 x 1,530.90 um (3.715 mm2)
   * - coverage
     - 98.7% of lines, 96.8% of branches
   * - mutants caught
     - 30 of 30, and 18 of 20 in control logic

The power figure leaves out glitches, since the activity comes from a
simulation without cell delays. The IR drop is the block's own share with
ideal supplies at its pins, and the chip's grid above TopMetal1 adds to it.

Third run, on the base with the revision's registers held
---------------------------------------------------------

Building the wall-margin revision showed that synthesis had removed the
registers that carry each frame's wall columns to the tracker and the blob box
of the A2 stage (70 flops), because the base reads neither. The revision would
then have added 47 flops instead of five, most of them on clock leaves that
were not capped for it. Synthesis now keeps those registers
(``tools/synth.tcl``), the RTL is unchanged, and the floorplan keeps the frozen
outline (52.13% at the floorplan with them). The base was rebuilt with
``make gds`` (59 s), and the whole run repeated on commit bdd4a1a (40 minutes,
with ``--record``):

.. code-block:: text

   SIGNOFF PASS ptk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - third run
   * - setup slack func, slow / typ / fast (ns)
     - +0.734 / +1.741 / +2.096
     - +0.724 / +1.948 / +2.253
   * - setup slack shift, slow / typ / fast (ns)
     - +2.102 / +4.377 / +5.649
     - +2.250 / +4.498 / +5.766
   * - hold slack func, slow / typ / fast (ns)
     - +0.232 / +0.152 / +0.070
     - +0.249 / +0.141 / +0.060
   * - hold slack shift, slow / typ / fast (ns)
     - +0.337 / +0.188 / +0.094
     - +0.294 / +0.184 / +0.083
   * - flops
     - 10,423
     - 10,493
   * - cells without buffers and ties
     - 43,137
     - 43,087
   * - power on the workload (mW)
     - 46.05
     - 45.11
   * - static IR drop
     - 0.769 mV, 0.064%
     - 0.862 mV, 0.072%
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - clock latency and skew, ``clk_core``, slow corner (ns)
     - 1.805, 0.146
     - 1.644, 0.144

``runs/signoff_verdicts.txt`` holds the check lines of this run, and
``runs/signoff.csv`` its recorded figures.

Fourth run, both levels from a clean checkout
---------------------------------------------

The plan's corrected figures were taken in before this run: the planned size
of 43,100 cells without buffers and ties at ``NUM_SLOTS`` = 24 within 10%, and
eight ``clk_core`` chains within one flop of each other of at most 1,350 flops.
Both rows of ``signoff/pending`` were removed. The wall-margin revision's new
flops are now stitched into the shortest core chains, and ``make signoff``
runs every own check on both levels. The locked limits hold the frozen die
area as a goal on both levels.

``make signoff`` ran in a new clone of commit cdc009d with ``build/`` empty, on
eight jobs, in 87.7 minutes (17:58 to 19:26 UTC): the base's layout in about a
minute, its own checks in about nine, ``signoff run signoff/ptk.toml -j 8
--record`` in 42.7, the revision's layout and own checks in about three,
``signoff run signoff/ptk_eco.toml -j 8 --record`` in 37.3, and the hand-off
views of both levels in about three. Every step passed:

.. code-block:: text

   PASS floorplan and scan targets, open items aside
   floorplan check seen to fail on tests/cases/floorplan_bad_settings.tcl, a core chain of 1,351 flops and core chains two flops apart
   PASS cell_count: 43,087 cells without buffers and ties, planned 43,100 within 10 % (38,790 to 47,410)
   chains: 1300 1301 1300 1301 1301 1300 1301 1301 88
   SIGNOFF PASS ptk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   chains: 1301 1301 1301 1301 1301 1301 1302 1302 88
   PASS memory_frozen: 8 memories at the places and orientations of build/ptk/route.def
   SIGNOFF PASS ptk_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The base's layout is the same as in the third run (the routed DEF hashes
equal), so its figures are unchanged. The testbench now has the longer
``backpressure`` run, which catches both mutants of the labeler's list
selection.

.. list-table::
   :header-rows: 1

   * - figure
     - third run (bdd4a1a)
     - fourth run (cdc009d)
   * - setup slack func, slow / typ / fast (ns)
     - +0.724 / +1.948 / +2.253
     - +0.724 / +1.948 / +2.253
   * - hold slack func, slow / typ / fast (ns)
     - +0.249 / +0.141 / +0.060
     - +0.249 / +0.141 / +0.060
   * - setup / hold slack shift, worst corner (ns)
     - +2.250 / +0.083
     - +2.250 / +0.083
   * - power on the workload (mW)
     - 45.11
     - 45.11
   * - static IR drop
     - 0.862 mV, 0.072%
     - 0.862 mV, 0.072%
   * - DRC markers, router violations, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - mutants caught, general and control draw
     - 30 of 30, 16 of 20
     - 30 of 30, 18 of 20
   * - coverage, lines and branches
     - 98.7%, 96.8%
     - 98.7%, 96.8%
   * - bench, eleven runs (s)
     - 25.0
     - 24.2
   * - own checks left open (``signoff/pending``)
     - 2
     - 0
   * - revision: setup slack, cells added or moved
     - +0.530 ns, 145
     - +0.530 ns, 149

The third run's mutant check (80% of the control draw, above its bar) had
also left the two labeler mutants alive, which its record above did not list;
they were found when its report was read again. ``runs/signoff_verdicts.txt``
and ``runs/eco_signoff_verdicts.txt`` hold the check lines of both levels,
and ``runs/signoff.csv`` the recorded figures.

Fifth run, with the longer history run and the read-back
--------------------------------------------------------

The fifth ``make signoff`` ran in a new clone of commit 4f2daf5 with
``build/`` empty, on eight jobs, in 94.7 minutes (23:24 to 00:59 UTC), with
other jobs on the machine. Since release 1.0 that commit adds the check of
every prerequisite before the first stage, the ``history`` run with a sweep
record at every cycle offset of a read pair (on its own case
``tests/cases/history``), and the read-back of the timing models under a
wrapper in ``make handoff``. The proof of the background mutant came later
and is not in it. The clone lay outside the project's usual parent folder, so
the sign-off's ``lock`` check found no locked copy to compare and was not
applicable. The lock was compared in the release run of 1.1
(``runs/release.rst``).

.. code-block:: text

   prerequisites: all found
   SIGNOFF PASS ptk: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ptk_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   PASS readback_slack_slow_1p08V_125C: setup worst -48.0 ps at scan_in[8] (rise data, clk_fabric); hold worst +42.7 ps at scan_in[8] (rise data, clk_fabric); bounds clk_core 85.0 ps, clk_fabric 166.7 ps

The routed DEF of each level hashes equal to that of the layout rebuilt from
commit be9e45c (release 1.0's layout), and every recorded figure equals the
fourth run's, so ``runs/signoff.csv`` did not change. The base's bench took
24.1 s for its eleven runs (``rtl_simulation_s``) and the revision's 28.7 s
for twelve. The mutant check caught 30 of 30 and 18 of 20 on the base (the
two survivors of the table in ``doc/verification.rst``), and 30 of 30 and 19
of 20 on the revision, whose draw is taken from its own RTL. Coverage stayed
at 98.7% of lines and 96.8% of branches on both levels.

Sixth run, all four levels
--------------------------

The sixth ``make signoff`` ran in a new clone of commit 737f744 under the
project's usual parent folder, with ``build/`` empty, in 77 minutes (02:50 to
04:07 UTC), eight jobs a level and the two grades' chains side by side, with
other jobs on the machine. After the prerequisites and the checks of the RTL
(model, trace, trace history, mutant proofs), each chain built its grade,
ran the grade's own checks, signed it off with ``--record``, made and checked
the revision, signed it off, and built and read back the hand-off views of
both. Last, ``make LEVEL=ptk_133 handoff-grade`` compared the grade's abstract
with the released one.

.. code-block:: text

   SIGNOFF PASS ptk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ptk_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ptk_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ptk_133_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS readback_slack_slow_1p08V_125C: setup worst -66.5 ps at scan_in[8] (rise data, clk_fabric); hold worst +59.7 ps at scan_in[8] (rise data, clk_fabric); bounds clk_core 75.0 ps, clk_fabric 166.7 ps
   PASS lef_grade_footprint: CLASS BLOCK, FOREIGN ptk 0.0 0.0, SIZE 2426.88 BY 1530.9, as in build/ptk/handoff/ptk.lef
   PASS lef_grade_pins: 191 pins with 253 shapes equal to build/ptk/handoff/ptk.lef in name, direction, use, layer and rectangle

The released levels' routed DEFs are byte for byte those of release 1.1, and
their figures equal the recorded ones, so their rows of ``runs/signoff.csv``
did not change. The run added the rows of ``ptk_133`` and ``ptk_133_eco``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ptk``
     - ``ptk_eco``
     - ``ptk_133``
     - ``ptk_133_eco``
   * - setup slack, ``func`` slow (ns)
     - +0.724
     - +0.530
     - +0.160
     - +0.160
   * - hold slack, ``func`` fast (ns)
     - +0.060
     - +0.060
     - +0.026
     - +0.026
   * - ``shift`` setup / hold (ns)
     - +2.250 / +0.083
     - +2.125 / +0.083
     - +2.878 / +0.084
     - +2.934 / +0.084
   * - power on the workload (mW)
     - 45.11
     - 45.11
     - 50.18
     - 50.19
   * - static IR drop
     - 0.072%
     - 0.072%
     - 0.082%
     - 0.082%
   * - cells without buffers and ties (all cells)
     - 43,087 (46,293)
     - 42,919 (46,282)
     - 43,443 (46,334)
     - 43,765 (46,611)
   * - routed utilization
     - 55.2%
     - 55.3%
     - 55.9%
     - 55.9%
   * - clock latency, skew (ns)
     - 1.644, 0.144
     - 1.645, 0.144
     - 1.815, 0.144
     - 1.815, 0.143
   * - cells added / moved / removed
     -
     - 141 / 8 / 18
     -
     - 154 / 12 / 20
   * - mutants, control draw
     - 100%, 90%
     - 100%, 95%
     - 100%, 90%
     - 100%, 95%
   * - bench: cycles a frame, record latency
     - 16,384, 68
     - 16,384, 68
     - 16,384, 68
     - 16,384, 68

Every level had 0 DRC markers and passed LVS. The grade's bench ran at 7.5 ns
(``+period_ns`` from ``build/ptk_133/design.json``) and took 19.1 s, the same
cycles as the released grade. The revision's patch isolated seven base nets
(``eco_isolate_slack``), and its worst association loop path keeps +0.189 ns
against 3.75 ns, the grade's own +0.235 ns (``make LEVEL=ptk_133
path-classes`` on each run). The hand-off read-back of the grade stays within
its 75.0 ps bound, and ``scan_in[8]`` is its worst port, as in the released
grade (-66.5 and +59.7 ps at the slow corner, against -48.0 and +42.7 ps).

Seventh run, release 1.3's spare base and metal-only revision
--------------------------------------------------------------

The seventh ``make signoff`` ran in a new clone of commit 5bc835b, with
``build/`` empty, in 108 minutes (16:14 to 18:02 UTC), eight jobs a level and
the two grades' chains side by side, with the test command's CI run and
partial sign-off runs on the machine. The released grade's base ``ptk`` now
carries 1,221 spare cells, and its revision ``ptk_eco`` is the metal-only
change of ``doc/eco.rst``. After both chains, ``make LEVEL=ptk
handoff-grade`` compared the base's abstract with release 1.2's and ``make
LEVEL=ptk_133 handoff-grade`` the grade's with the base's.

An earlier attempt at febbd24 stopped in the base's own clock-tree check
(spread 0.208 ns against 0.20), before its sign-off; ``runs/clock_tree.rst``
records the fix.

.. code-block:: text

   SIGNOFF PASS ptk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ptk_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ptk_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ptk_133_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS lef_grade_footprint: CLASS BLOCK, FOREIGN ptk 0.0 0.0, SIZE 2426.88 BY 1530.9, as in flow/abstract_released.lef
   PASS lef_grade_pins: 191 pins with 253 shapes equal to flow/abstract_released.lef in name, direction, use, layer and rectangle
   PASS readback_slack_slow_1p08V_125C: setup worst -38.3 ps at scan_in[8] (fall data, clk_fabric); hold worst +34.0 ps at scan_in[8] (fall data, clk_fabric); bounds clk_core 85.0 ps, clk_fabric 166.7 ps

The ``[frozen]`` check of ``ptk_eco`` found 0 changes in ``base_layers``,
``pins``, ``pin_order``, ``outline`` and ``clock_tree``, with no exception, and
``eco_cells_touched`` is 0. The grade's figures equal its recorded ones, so
its rows of ``runs/signoff.csv`` did not change; the run replaced the rows of
``ptk`` and ``ptk_eco``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ptk``
     - ``ptk_eco``
   * - setup slack, ``func`` slow (ns)
     - +0.822
     - +0.798
   * - hold slack, ``func`` fast (ns)
     - +0.050
     - +0.050
   * - ``shift`` setup slow / hold fast (ns)
     - +2.641 / +0.073
     - +1.817 / +0.073
   * - association loop, against 4.25 ns (ns)
     - +0.822
     - +0.818
   * - power on the workload (mW)
     - 43.70
     - 43.70
   * - static IR drop
     - 0.061%
     - 0.061%
   * - cells without buffers and ties (synthesized, all cells)
     - 43,087 (46,293)
     - 42,919 (46,282)
   * - placed cells, routed utilization
     - 61,113, 55.5%
     - 61,113, 55.5%
   * - clock latency and skew, sign-off's ``clocks`` (ns)
     - 1.687, 0.174
     - 1.687, 0.174
   * - cells added / moved / removed
     -
     - 0 / 0 / 0 (177 spares and 7 base cells rewired)
   * - mutants, control draw
     - 100%, 90%
     - 100%, 95%
   * - bench: cycles a frame, record latency
     - 16,384, 68
     - 16,384, 68

Every level had 0 DRC markers and passed LVS. The revision's synthesized
netlist is the all-layer revision's (42,919 logic cells), while its placed
netlist is the base's with spares rewired, so its placed count equals the
base's. The worst setup path of the revision runs from the labeler's blob
list into the tracker's ``pre`` registers (+0.798 ns). No spare stands on
that path, and in the base it is not the worst (the base's worst is the loop,
+0.822 ns); the wires and loads that the patch adds beside it are the likely
cause of the loss, which was not traced further. The association loop keeps
+0.818 ns (``make path-classes`` on the run). The worst hold paths are the history memory's
data input at the fast corner (+0.050 ns) in both, and in ``shift`` a scan
hop from ``scan_in[3]`` into a spare flop (+0.073 ns). The hand-off views of
both levels read back within their bound of 85 ps on ``clk_core``;
``scan_in[8]`` is again the worst port.

Eighth run, the gated RTL of release 1.4, cut off
--------------------------------------------------

Two earlier attempts on the gated RTL stopped before a sign-off of their own.
At ac3c32e the released base's clock-tree check found the latest register at
2.30 ns against 2.0, since the tree builder kept to buffers alone with the
labeler's new gates, and the grade's routed registers spread 0.228 ns against
0.20; commits eb0d297 (``cts_buffers``) and 7ee8510 (``routed_leaf_spread``)
are the fixes (``runs/clock_tree.rst``). At 7ee8510 sign-off's ``rtl`` check
could not map the run queue's arrays, which entries written on their own
gated clocks had left as multi-clock memories, and ``structure`` read a tie
net left with the name ``scan_out[0]`` as a second driver of that port;
commit 156de1c is the fix.

The eighth ``make signoff`` ran in a new clone of commit 156de1c, with
``build/`` empty, from 00:40 UTC on 2026-12-23, eight jobs a level and the two
grades' chains side by side. The machine was replaced before it ended, while
``ptk_eco`` was being signed off; its folders were lost with the machine, and
the figures below are those that its log had printed by then.

.. code-block:: text

   SIGNOFF PASS ptk
   SIGNOFF PASS ptk_133
   SIGNOFF FAIL ptk_133_eco: slack
     fail setup/func/slow_1p08V_125C: -0.42956 ns (at least 0),
       u_labeler.read_select_2$_DFF_PP0_/Q to u_tracker.pre[15]$_DFF_PP0_/D

.. list-table::
   :header-rows: 1

   * - figure
     - ``ptk``
     - ``ptk_133``
   * - setup slack, ``func`` slow (ns)
     - +0.671
     - +0.207
   * - hold slack, ``func`` fast (ns)
     - +0.041
     - +0.019
   * - power on the workload (mW)
     - 21.139
     - 23.578

The released base's spare trial estimated the loop at +0.883 ns after the
patch and the near-wall comparison at +2.693 ns, with the loop spares 3.8 and
3.9 um from their drivers; its revision's layout flow reported the loop at
+0.812 ns after routing and 352 nets routed again.

The grade's revision missed setup by 0.430 ns. On the path, ``sg13g2_o21ai_1``
``_36543_`` drives the net ``_02183_`` with 86 fF and a 1.30 ns slew
(1.06 ns of delay). The patch loads that net with three new cells, and its
placement estimate (-1.026 ns) put it under the level's isolation bound, so
the layout flow gave the new loads a ``sg13g2_buf_1`` of their own; but the
buffer was placed among the new loads, 320 um from the driver, and the driver
kept the whole wire. The same failure was rebuilt in a worktree of commit
dfc0d2a on this machine, and sign-off's ``slack`` check of that revision gave
the same -0.42956 ns. With the buffer beside the driver as a
``sg13g2_buf_4`` (``eco_isolate_buffer``), the same check gave -0.058 ns on
the near-wall comparison, from the new register ``wall_margin[1]`` into
``blob_near_wall``: the patch's cells come from synthesis at their smallest
sizes, and ``wall_margin[1]`` drove 223 fF with a 1.40 ns slew. With the new
cells also sized for their placed loads (``eco_size_new_cells``), it gave
+0.207 ns, the base's own worst path (``doc/flow.rst``; commit bf3fff2,
rebuilt in the same worktree).

Ninth run, all four levels of the gated RTL
-------------------------------------------

The ninth ``make signoff`` ran in a new clone of commit c963c70, with
``build/`` empty, in 204 minutes (03:45 to 07:09 UTC on 2026-12-23), eight jobs
a level, the two grades' chains side by side and each level's base and
revision one after the other. Each sign-off run took about 85 minutes, most of
it in the design rule decks (``drc`` after 5,094 s on ``ptk`` and 5,167 s on
``ptk_133``). The clone stood outside the project's usual parent folder, so the
``lock`` check found no locked files and was not applicable; the release run
of 1.4 compared them (``runs/release.rst``). The run wrote the figures of all
four levels to ``runs/signoff.csv``, committed at 9942a9a.

.. code-block:: text

   SIGNOFF PASS ptk: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ptk_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS ptk_133: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ptk_133_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   PASS lef_grade_footprint: CLASS BLOCK, FOREIGN ptk 0.0 0.0, SIZE 2426.88 BY 1530.9, as in flow/abstract_released.lef
   PASS lef_grade_pins: 191 pins with 253 shapes equal to flow/abstract_released.lef in name, direction, use, layer and rectangle
   PASS lef_grade_footprint: CLASS BLOCK, FOREIGN ptk 0.0 0.0, SIZE 2426.88 BY 1530.9, as in build/ptk/handoff/ptk.lef
   PASS lef_grade_pins: 191 pins with 253 shapes equal to build/ptk/handoff/ptk.lef in name, direction, use, layer and rectangle

.. list-table::
   :header-rows: 1

   * - figure
     - ``ptk``
     - ``ptk_eco``
     - ``ptk_133``
     - ``ptk_133_eco``
   * - setup slack, ``func`` slow (ns)
     - +0.671
     - +0.629
     - +0.207
     - +0.207
   * - hold slack, ``func`` fast (ns)
     - +0.041
     - +0.041
     - +0.019
     - +0.019
   * - ``shift`` setup slow / hold fast (ns)
     - +1.270 / +0.071
     - +1.268 / +0.071
     - +2.414 / +0.019
     - +2.412 / +0.019
   * - association loop (``make path-classes``), bound (ns)
     - +0.671, 4.25
     - +0.671, 4.25
     - +0.304, 3.75
     - +0.304, 3.75
   * - power on the workload (mW)
     - 21.139
     - 21.144
     - 23.578
     - 23.584
   * - static IR drop
     - 0.045%
     - 0.045%
     - 0.046%
     - 0.046%
   * - cells without buffers and ties (synthesized, all cells)
     - 41,319 (44,780)
     - 41,535 (45,068)
     - 41,702 (45,179)
     - 42,051 (45,345)
   * - placed cells, routed utilization
     - 60,170, 55.4%
     - 60,170, 55.4%
     - 56,532, 55.2%
     - 56,663, 55.2%
   * - clock latency and skew, sign-off's ``clocks`` (ns)
     - 1.648, 0.206
     - 1.648, 0.206
     - 1.589, 0.182
     - 1.589, 0.183
   * - cells added / moved / removed, or spares and base cells rewired
     -
     - 0 / 0 / 0; 182 spares and 7 base cells (189)
     -
     - 151 / 26 / 20
   * - nets routed again
     -
     - 363
     -
     - 429

Every level had 0 DRC markers and passed LVS. The released base's trial
assignment estimated the loop at +0.883 ns after the patch, with the loop
spares 3.8 and 3.9 um from the drivers of the loop nets that it gates
(``_31963_`` load, ``_12820_`` state, found by function), and the near-wall
comparison at +2.693 ns. The revision's layout flow reported the loop at
+0.812 ns after routing; sign-off's path classes give +0.671 ns in both, the
loop's slack being that of the base, whose worst path it is. The revision's
worst setup path runs from the labeler's ``read_select_2`` into
``u_tracker.pre[20]`` (+0.629 ns), 0.286 ns less than the same path in the
base: its cause, a spare buffer of the tap cluster that the patch hangs on a
weak driver 114 um away, is traced in ``doc/eco.rst`` (The revision of
release 1.4). The grade's revision keeps the base's worst path (+0.207 ns, the
history memory's read), with its isolating buffers beside their drivers and
its new cells sized for their loads. The hand-off views of every level read
back within their bounds; ``scan_in[8]`` is the worst port, at -44.7 ps in
the released grade and -83.6 ps in the grade, against 166.7 ps on
``clk_fabric``.

Signed off
----------

All four levels of release 1.4 pass the sign-off command and every own
check (ninth run; the release run in ``runs/release.rst``). ``tb/pending``
holds the two survivor mutants of the run queue's enables. The wall-margin
revisions are recorded in ``runs/eco.rst`` and ``runs/grade_revision.rst``,
and the grade's closure in ``runs/grade_closure.rst``.

Record runs of the compact derivative
-------------------------------------

The two new levels of release 1.5 were signed off and recorded once, by
``make LEVEL=ptk_compact level-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``
in a new clone of commit 0388003 under the project's usual parent folder,
with ``build/`` empty (13:33 to 15:15 UTC on 2026-12-23). The chain built the
derivative's layout, ran its own checks (floorplan with the die against the
goal, layout, clock tree, cell count, spare count, trial assignment,
equivalence, scan shift on the placed and routed netlists, four states), then
ran the base's sign-off beside the revision's layout, own checks (trace at
margin 0, layout against the base, spare reserve, scan shift, four states)
and sign-off, each in a slot of ``scripts/signoff_slot.py``, and last built
and read back the hand-off views of both. Every step passed. The run wrote
both levels' figures to ``runs/signoff.csv`` (committed with this record);
the released levels' rows were not renewed. A first clone of commit 5d1d24a
stopped at ``check-layout`` on a routed register spread of 0.201 ns
(``runs/compact.rst``).

.. code-block:: text

   SIGNOFF PASS ptk_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ptk_compact_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   ptk_compact: peak 16.8 GB of its own processes (PSS), machine in use 32.2 GB, swap in use 0.0 GB, sampled every 5 s; slot 0 of 3, waited 0.0 min, ran 76.6 min (13:43 to 14:59 UTC), exit 0
   ptk_compact_eco: peak 17.1 GB of its own processes (PSS), machine in use 32.2 GB, swap in use 0.0 GB, sampled every 5 s; slot 1 of 3, waited 0.0 min, ran 76.1 min (13:48 to 15:04 UTC), exit 0
   PASS lef_size: 2177.28 x 1360.8 um against the die's 2177.28 x 1360.8
   PASS readback_slack_slow_1p08V_125C: setup worst -63.9 ps at scan_in[8] (fall data, clk_fabric); hold worst +57.1 ps at scan_in[8] (fall data, clk_fabric)

``record`` was not applicable, since these runs wrote the record. A clean-clone
CI run (``.ci/run``) stood beside the first 25 minutes of both. The machine's
memory in use peaked at 32.2 GB with two runs; each run's own processes
peaked at about 17 GB (proportional set size, which counts shared pages once
among the processes), above the 12.8 GB a run that the release run of 1.4
suggested.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ptk_compact``
     - ``ptk_compact_eco``
   * - die (sign-off ``goals``, at most 2,972,000 um2)
     - 2,962,843 um2
     - 2,962,843 um2
   * - setup slack, ``func`` slow (ns)
     - +0.631
     - +0.492
   * - hold slack, ``func`` fast (ns)
     - +0.065
     - +0.065
   * - ``shift`` setup slow / hold fast (ns)
     - +3.377 / +0.065
     - +1.200 / +0.065
   * - association loop (``make path-classes``), bound 4.25 ns
     - +0.631
     - +0.492
   * - labeler to tracker (``make path-classes``)
     - +0.900
     - +0.890
   * - power on the workload (mW, at most 39.3)
     - 21.009
     - 21.015
   * - static IR drop, VDD / VSS
     - 0.052% / 0.038%
     - 0.052% / 0.038%
   * - cells with scan flops and memories over the core
     - 1.137 mm2 of cells on 2.886 mm2
     - the same cells, 184 spares and 8 base cells rewired
   * - DRC, LVS
     - passed
     - passed

The base's worst path is the association loop, +0.631 ns against 4.25 ns
(at least 0.3 ns kept), and the A3 matrix +0.633 ns. In the revision the loop
falls to +0.492 ns with the wall-margin term, and the path from the labeler's
``read_select_2`` into the tracker's ``pre`` registers loses 0.010 ns, against
0.286 ns in the released grade's revision. Hold into the memories keeps
+0.089 ns and the worst hold is a scan path into a spare flop (+0.065 ns).


Record runs of the port repairs
-------------------------------

The RTL of commit d1902e0 keeps a record on offer at ``m_axis`` across a
restart and releases the bridge's fabric side straight from ``rst_fabric_n``.
All six levels were laid out again from it, within their frozen outlines and
pins, and signed off with ``--record``: ``make signoff SIGNOFF_JOBS=5`` in a
new clone of commit b78a11f under the project's usual parent folder, with
``build/`` empty (01:28 to 03:19 UTC on 2026-12-24). Its ``ptk_133`` chain
stopped at ``check-layout``:

.. code-block:: text

   FAIL clock_skew_clk_core: slow corner: 10430 registers from 1.839 to 2.064 ns, spread 0.225 ns, at most 0.20
   FAIL clock_insertion_clk_core: slow corner: latest register arrival 2.064 ns, at most 2.00

The tree builder had kept to the families of ``sg13g2_buf_1``, which by its
own count add 20% to the latency. Commit 97c8979 gives the grade the buffer
and inverter families of the released grade's tree, and the chain of
``ptk_133`` was run again in the same clone at that commit (``make
signoff-chain-ptk_133 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5``, 01:47 to 03:30
UTC); the other levels' inputs are the same at both commits. ``make LEVEL=ptk
handoff-grade`` and ``make LEVEL=ptk_133 handoff-grade`` followed. Every own
check passed, and each seen-to-fail case failed as expected. The floorplans
(die, memories and pins) of ``ptk``, ``ptk_133`` and ``ptk_compact`` equal
release 1.5's, compared from the floorplan databases of both commits.

.. code-block:: text

   SIGNOFF PASS ptk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ptk_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ptk_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ptk_133_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ptk_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ptk_compact_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS lef_grade_pins: 191 pins with 253 shapes equal to flow/abstract_released.lef in name, direction, use, layer and rectangle
   PASS lef_grade_pins: 191 pins with 253 shapes equal to build/ptk/handoff/ptk.lef in name, direction, use, layer and rectangle
   ptk: peak 16.1 GB of its own processes (PSS), machine in use 46.0 GB, swap in use 0.0 GB; ran 53.7 min (01:32 to 02:26 UTC)
   ptk_133_eco: peak 18.9 GB of its own processes (PSS), machine in use 43.1 GB, swap in use 0.0 GB; ran 53.2 min (02:31 to 03:24 UTC)

``record`` was not applicable, since these runs wrote the record
(``runs/signoff.csv``). The machine's 46.0 GB in use of 47 GB came with three
sign-off runs and, beside them, the grade's trial layout and an equivalence
proof of ``make survivor-mutants``: a build beside three sign-off runs leaves
almost no room. Hand-off views of all six levels read back within their
bounds, ``scan_in[8]`` the worst port on ``clk_fabric`` in each (slow corner
setup -40.7 ps in the compact derivative and -51.6 ps in the grade, against
166.7 ps). The loop, labeler-to-tracker and pixel-input figures are from
``make path-classes`` on each run.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ptk``
     - ``ptk_eco``
     - ``ptk_133``
     - ``ptk_133_eco``
     - ``ptk_compact``
     - ``ptk_compact_eco``
   * - setup slack, ``func`` slow (ns)
     - +0.779
     - +0.780
     - +0.213
     - +0.195
     - +0.420
     - +0.408
   * - hold slack, ``func`` fast (ns)
     - +0.081
     - +0.081
     - +0.027
     - +0.027
     - +0.059
     - +0.060
   * - ``shift`` setup slow / hold fast (ns)
     - +2.340 / +0.081
     - +2.335 / +0.081
     - +2.412 / +0.048
     - +2.546 / +0.049
     - +1.283 / +0.059
     - +1.283 / +0.060
   * - association loop, bound (ns)
     - +0.779, 4.25
     - +0.780, 4.25
     - +0.218, 3.75
     - +0.213, 3.75
     - +0.420, 4.25
     - +0.416, 4.25
   * - labeler to tracker, pixel inputs (ns)
     - +0.950, +1.476
     - +0.947, +1.475
     - +0.545, +0.519
     - +0.517, +0.519
     - +0.470, +1.436
     - +0.469, +1.435
   * - power on the workload (mW), of it the clock
     - 21.03, 6.67
     - 21.04
     - 24.92, 8.94
     - 24.92
     - 21.49, 7.04
     - 21.50
   * - static IR drop
     - 0.062%
     - 0.062%
     - 0.056%
     - 0.056%
     - 0.048%
     - 0.048%
   * - cells without buffers and ties (synthesized, all cells)
     - 41,134 (44,802)
     - 41,745 (44,878)
     - 41,940 (45,224)
     - 42,033 (45,389)
     - 41,134 (44,802)
     - 41,745 (44,878)
   * - placed cells, routed utilization
     - 60,689, 55.4%
     - 60,689, 55.4%
     - 57,513, 55.7%
     - 57,650, 55.8%
     - 60,935, 70.0%
     - 60,935, 70.0%
   * - spares; revision's spares and base cells rewired, or cells added / moved / removed
     - 1,172
     - 177 and 7 (184)
     -
     - 160 / 17 / 22
     - 1,197
     - 179 and 6 (185)
   * - least free spare share, overall
     -
     - o21ai, 100 of 135
     -
     -
     -
     - o21ai, 105 of 140
   * - nets routed again
     -
     - 393
     -
     - 412
     -
     - 383

Every level had 0 DRC markers and passed LVS; both metal-only revisions need
new masks for Metal1 to Metal5 and Via1 to Via4 alone, and ``[frozen]``
finds no change in base layers, pins, pin order, outline or clock tree with
no exception. The released base's worst path is now the association loop
(+0.779 ns, at least 0.3 ns kept), and its revision loses 0.003 ns on the
labeler-to-tracker path; the compact revision loses 0.001 ns there. The base's
spares fell from 1,187 to 1,172: the first placement spread the tracker's
outer registers, so the tracker region is taken between the 3% quantiles of
their places (commit b78a11f) and holds 30 groups, against 34 before. The
grade's routed leaf delay took 487 leaves (2,610 registers) where release
1.5's took 40, and its workload power rose from 23.58 to 24.92 mW, the clock
8.94 mW of it; the grade has no power goal. The compact base lost 0.211 ns of
setup against release 1.5 (+0.631 ns) and kept the 0.3 ns of the loop.
