Releases
========

Release 1.6
-----------

Release 1.6 is commit 24ccebd. It carries the two port repairs of commit
d1902e0 in all six levels: a record on offer at ``m_axis`` stays offered
across a restart, and the bridge's fabric side is released straight from
``rst_fabric_n``, which the fabric releases synchronously to ``clk_fabric``,
so a transfer at the first edge after the release is served. The layouts were
made again within the frozen outlines and pins, and their figures were
recorded by the record runs of ``runs/signoff.rst`` (Record runs of the port
repairs).

It was made by one ``make release SIGNOFF_JOBS=5`` in a new clone of that
commit, under the project's usual parent folder so that the ``lock`` check
compared the locked files, with ``build/`` empty, in 86.3 minutes (03:48 to
05:15 UTC on 2026-12-24), with nothing else running on the machine. The
target ran as for release 1.5: prerequisites, the checks of the RTL beside
the chains of ``ptk``, ``ptk_133`` and ``ptk_compact``, each building its
layouts, running its own checks, both sign-off runs under ``--release`` with
``record`` comparing them with ``runs/signoff.csv``, and the hand-off views,
then the two abstract comparisons. Every step passed.

Peak memory of each run, from ``build/signoff/NAME.memory.txt`` (its own
processes by PSS, and the machine's memory in use, sampled every 5 s):

.. list-table::
   :header-rows: 1

   * - run
     - wave, slot
     - waited / ran (min)
     - own peak (GB)
     - machine in use at the peak (GB)
   * - ``ptk_133``
     - 1, 0
     - 0.0 / 33.2
     - 9.9
     - 30.0
   * - ``ptk_133_eco``
     - 1, 1
     - 0.0 / 37.9
     - 12.5
     - 30.1
   * - ``ptk``
     - 1, 2
     - 0.0 / 33.8
     - 10.9
     - 29.5
   * - ``ptk_eco``
     - 2, 0
     - 28.6 / 40.8
     - 13.0
     - 33.4
   * - ``ptk_compact``
     - 2, 2
     - 33.3 / 33.7
     - 10.4
     - 33.7
   * - ``ptk_compact_eco``
     - 2, 1
     - 34.3 / 38.3
     - 13.1
     - 33.4

No swap was used in any sample.

.. code-block:: text

   prerequisites: all found
   RTL checks passed
   PASS  lock         3 of 3 items passed, 0 s           (each of the six runs)
   PASS  record       17 of 17 items passed, 0 s         (ptk, ptk_133, ptk_compact; 18 of 18 for each revision)
   SIGNOFF PASS ptk: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ptk_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ptk_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ptk_133_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ptk_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ptk_compact_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS lef_grade_pins: 191 pins with 253 shapes equal to flow/abstract_released.lef in name, direction, use, layer and rectangle
   PASS lef_grade_pins: 191 pins with 253 shapes equal to build/ptk/handoff/ptk.lef in name, direction, use, layer and rectangle

The check lines of the six runs are in ``runs/release_1.6_verdicts.txt``;
each level holds the same checks with the same item counts as in release
1.5. The routed layouts equal the record runs' byte for byte (SHA-256 of
``route.def``, first 20 digits: ``ptk`` 29523f1bbf7252c175ec, ``ptk_eco``
ec7073c209fbf910d987, ``ptk_133`` b823e18690c27ab63586, ``ptk_133_eco``
3a870916333454b4e3a7, ``ptk_compact`` 4122a0d971d3eee5eece,
``ptk_compact_eco`` e30a19a952386e4d9493), so their figures are those of the
record runs. Own checks repeated as there: the trial assignments hold the loop
at +0.965 ns (``ptk``) and +0.653 ns (``ptk_compact``) against the 0.3 ns
floor, the routed ``clk_core`` registers of ``ptk``, ``ptk_133`` and
``ptk_compact`` spread 0.194, 0.198 and 0.179 ns
against 0.20, the spares count 1,172 and 1,197, and the hand-off views read
back with ``scan_in[8]`` the worst port at the slow corner (-38.6, -51.6 and
-40.7 ps against 166.7 ps). The sign-off runs took 33 to 41 minutes, against
50 to 56 in the record runs, which shared the machine with builds.

Release 1.5
-----------

Release 1.5 is commit ef9c4a7. It adds ``ptk_compact``, a derivative of the
released grade on a die of 2,177.28 x 1,360.80 um (2,962,843 um2, under the
goal of 2,972,000 um2 and 20.3% under the released 3,715,311 um2), with the
same RTL, memories, clocks, modes and port budgets, and its wall-margin
revision ``ptk_compact_eco`` made by metal and via masks alone
(``runs/compact.rst``). The four released levels keep their settings.

It was made by one ``make release SIGNOFF_JOBS=5`` in a new clone of that
commit, under the project's usual parent folder so that the ``lock`` check
compared the locked files, with ``build/`` empty, in 133.6 minutes (15:37 to
17:51 UTC on 2026-12-23). The target checked its prerequisites and then ran
the checks of the RTL beside the chains of the three levels ``ptk``,
``ptk_133`` and ``ptk_compact``. Each chain built its base's layout, ran its
own checks (for ``ptk`` and ``ptk_compact`` also the spare count and the
trial assignment), ran the base's ``signoff run --release`` beside the
revision's layout, own checks and ``--release`` run, with the ``record``
check comparing each run with ``runs/signoff.csv``, and last built and read
back the hand-off views of both. Last, the base's abstract was compared with
release 1.2's and the 133.3 MHz grade's with the base's. Every step passed.

At most three sign-off runs stood at once (``scripts/signoff_slot.py``,
three slots): the first wave held ``ptk_133``, ``ptk_133_eco`` and
``ptk_compact``, whose layouts were ready first, and the second ``ptk``,
``ptk_eco`` and ``ptk_compact_eco``, each of which waited 45 to 51 minutes
for a slot. Each run's peak memory, from ``build/signoff/NAME.memory.txt``
(its own processes by PSS and the machine's memory in use, sampled every
5 s):

.. list-table::
   :header-rows: 1

   * - run
     - wave, slot
     - waited / ran (min)
     - own peak (GB)
     - machine in use at the peak (GB)
   * - ``ptk_133``
     - 1, 0
     - 0.0 / 54.7
     - 13.6
     - 33.0
   * - ``ptk_133_eco``
     - 1, 1
     - 0.0 / 60.1
     - 14.4
     - 33.1
   * - ``ptk_compact``
     - 1, 2
     - 0.0 / 53.4
     - 11.9
     - 32.9
   * - ``ptk``
     - 2, 0
     - 50.2 / 50.3
     - 14.2
     - 33.6
   * - ``ptk_eco``
     - 2, 2
     - 45.5 / 56.3
     - 14.2
     - 33.6
   * - ``ptk_compact_eco``
     - 2, 1
     - 50.7 / 56.9
     - 12.4
     - 33.6

The machine has 47 GB; no swap was used in any sample. Three runs of five
jobs beside the layout and hand-off steps left more than 13 GB free at every
sample, where release 1.4's four runs of six jobs had needed 4 GB of an added
swap file.

.. code-block:: text

   prerequisites: all found
   RTL checks passed
   PASS  lock         3 of 3 items passed, 0 s           (each of the six runs)
   PASS  record       17 of 17 items passed, 0 s         (ptk, ptk_133, ptk_compact; 18 of 18 for each revision)
   SIGNOFF PASS ptk: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ptk_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ptk_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ptk_133_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ptk_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ptk_compact_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS lef_grade_footprint: CLASS BLOCK, FOREIGN ptk 0.0 0.0, SIZE 2426.88 BY 1530.9, as in flow/abstract_released.lef
   PASS lef_grade_pins: 191 pins with 253 shapes equal to flow/abstract_released.lef in name, direction, use, layer and rectangle
   PASS lef_grade_footprint: CLASS BLOCK, FOREIGN ptk 0.0 0.0, SIZE 2426.88 BY 1530.9, as in build/ptk/handoff/ptk.lef
   PASS lef_grade_pins: 191 pins with 253 shapes equal to build/ptk/handoff/ptk.lef in name, direction, use, layer and rectangle

The check lines of the six runs are in ``runs/release_1.5_verdicts.txt``.
Those of the four released levels hold the same checks with the same item
counts as release 1.4's. The compact levels' runs pass one check more than
their record runs (30 and 31 against 29 and 30): ``lock``, which had no
locked files to compare in the record clone.

Routed layouts, compared by SHA-256 of ``route.def``:

.. list-table::
   :header-rows: 1

   * - level
     - SHA-256 (first 20 digits)
     - equal to
   * - ``ptk``
     - 2524dcaaa2a2506b4eee
     - release 1.4
   * - ``ptk_eco``
     - 36c64091b08a36899e8a
     - release 1.4
   * - ``ptk_133``
     - b220411f8638d2f3e3e9
     - release 1.4
   * - ``ptk_133_eco``
     - 4c694d6a05a6a7b71be0
     - release 1.4
   * - ``ptk_compact``
     - 7e2c1572831fb41b1106
     - the record run (clean clone of 0388003)
   * - ``ptk_compact_eco``
     - 1763ececea71f78138df
     - the record run (clean clone of 0388003)

The figures of every level therefore equal those recorded: release 1.4's
for the released levels, and for the derivative setup +0.631 ns and hold
+0.065 ns (revision +0.492 and +0.065 ns), 21.009 mW (revision 21.015 mW),
the die of 2,962,843 um2 and 44,780 cells from synthesis (``figures`` lines
of the verdict file).

Own checks of the derivative's chain, from ``build/signoff/ptk_compact.log``:

.. code-block:: text

   PASS outline_goal: die 2177.28 x 1360.80 um, 2,962,843 um2, against the goal at most 2,972,000 um2 of signoff/ptk_compact.limits.toml
   FAIL outline_goal: die 2177.28 x 1410.80 um, 3,071,707 um2, against the goal ...   (the bad case, expected to fail)
   PASS placement_rows_utilization: standard cells 1.137 mm2 on rows of 1.816 mm2, 62.6 %, at most 66 %
   PASS clock_skew_clk_core: slow corner: 10486 registers from 1.670 to 1.858 ns, spread 0.187 ns, at most 0.20
   PASS scan_chain_balance: core chains of 1310 to 1311 flops
   PASS spare_total: 1,197 spare cells in the DEF, at most 1,300
   trial: loop slack 0.647 ns, floor 0.300 ns
   trial: loop spares spare_loop_nand2b_0 spare_loop_nor2b_0 take _31963_, 4.8 um from its driver _65924_
   trial: loop spares spare_loop_nor2b_1 spare_loop_nand2b_1 take _12820_, 3.8 um from its driver _46781_
   SCAN PASS: 9 chains shifted                                 (placed and routed netlists, and the revision)
   XCHECK PASS: control outputs known for 64 core cycles after both resets
   PASS eco_change_size: 184 spares used and 8 other cells rewired (0 of them not in the base), 192 in all, at most 300
   PASS eco_reserve_a21oi: 140 of 183 a21oi free, at least half
   layers changed: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
   PASS lef_size: 2177.28 x 1360.8 um against the die's 2177.28 x 1360.8
   PASS lef_supply_pins: 2 supply pins (VDD, VSS), 57 shapes on TopMetal1
   PASS readback_slack_slow_1p08V_125C: setup worst -63.9 ps at scan_in[8] (fall data, clk_fabric); hold worst +57.1 ps ...; bounds clk_core 85.0 ps, clk_fabric 166.7 ps

Every other own check passed on each level as in release 1.4: the model's
self-tests (20 passed), the trace (142 transfers, last at cycle 262208) and
its history, the mutant proofs, the placed flow with equivalence, floorplan
and layout checks, the spare count and trial assignment of ``ptk`` (loop
+0.883 ns), scan shift on the placed and routed netlists, the four-state
check, and the revisions' trace, layout, spare reserve and scan checks; each
check that is seen to fail on a bad input failed there. The hand-off views of
all six levels were built one corner a session, checked and read back within
their bounds; the worst differences at the slow corner were -44.7 ps
(``ptk``), -83.6 ps (``ptk_133``) and -63.9 ps (``ptk_compact`` and its
revision), each at ``scan_in[8]`` on ``clk_fabric``, whose bound is
166.7 ps. The sign-off runs took 50 to 60 minutes here against 76 to 77 in
the record runs of the derivative, which stood two at a time beside a CI
run; the cause was not traced.

Release 1.4
-----------

Release 1.4 is commit 9942a9a. It lowers the workload power of the released
grade from 43.70 to 21.14 mW by clock enables in the labeler, a line buffer
held in place with a write pointer and memory enables held low when idle
(``runs/power.rst``), with the function, outline and pins unchanged. The
wall-margin revision ``ptk_eco`` is made again by metal and via masks alone on
the new base, and the 133.3 MHz grade ``ptk_133`` and its revision are rebuilt
from the same RTL.

It was made by one ``make release SIGNOFF_JOBS=6`` in a new clone of that
commit, under the project's usual parent folder so that the ``lock`` check
compared the locked files, with ``build/`` empty, in 91.7 minutes
(06:58 to 08:29 UTC on 2026-12-23). The target checked its prerequisites
and then ran the checks of the RTL beside the chains of both grades. Each
chain built its grade's layout and ran its own checks (for ``ptk`` also the
spare count and the trial assignment), then ran the grade's ``signoff run
--release`` beside the revision's layout, own checks (for ``ptk_eco`` also
the spare reserve check) and ``--release`` run, with the ``record`` check
comparing each run with ``runs/signoff.csv``, and last built and read back
the hand-off views of both. Four sign-off runs stood side by side, six jobs
each; the machine's 47 GB of memory took them with a swap file of 24 GB
added: the memory in use, sampled every 20 s, reached 47.3 GB, and the swap
file held 4 GB when read during the run.
Last, the base's abstract was compared with release 1.2's and the grade's
with the base's. Every step passed.

The ninth whole ``make signoff`` (clean clone of c963c70,
``runs/signoff.rst``) recorded the figures of all four levels first, and
commit 9942a9a committed them. The commits between c963c70 and 9942a9a change
only the order of the whole sign-off's steps in the ``Makefile``, documents
and that record file.

.. code-block:: text

   prerequisites: all found
   RTL checks passed
   PASS  lock         3 of 3 items passed, 0 s           (each of the four runs)
   PASS  record       17 of 17 items passed, 0 s         (ptk, ptk_133; 18 of 18 for each revision)
   SIGNOFF PASS ptk: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ptk_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ptk_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ptk_133_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS lef_grade_footprint: CLASS BLOCK, FOREIGN ptk 0.0 0.0, SIZE 2426.88 BY 1530.9, as in flow/abstract_released.lef
   PASS lef_grade_pins: 191 pins with 253 shapes equal to flow/abstract_released.lef in name, direction, use, layer and rectangle
   PASS lef_grade_footprint: CLASS BLOCK, FOREIGN ptk 0.0 0.0, SIZE 2426.88 BY 1530.9, as in build/ptk/handoff/ptk.lef
   PASS lef_grade_pins: 191 pins with 253 shapes equal to build/ptk/handoff/ptk.lef in name, direction, use, layer and rectangle

The check lines of the four runs are in ``runs/release_1.4_verdicts.txt``.
The figures equal the ninth run's, and the routed DEFs of all four levels
equal that run's byte for byte (compared by SHA-256):

.. list-table::
   :header-rows: 1

   * - figure
     - ``ptk``
     - ``ptk_eco``
     - ``ptk_133``
     - ``ptk_133_eco``
   * - setup / hold slack, ``func`` (ns)
     - +0.671 / +0.041
     - +0.629 / +0.041
     - +0.207 / +0.019
     - +0.207 / +0.019
   * - ``shift`` setup / hold (ns)
     - +1.270 / +0.071
     - +1.268 / +0.071
     - +2.414 / +0.019
     - +2.412 / +0.019
   * - power (goal at most 39.3 mW on ``ptk`` and ``ptk_eco``), IR drop
     - 21.14 mW, 0.045%
     - 21.14 mW, 0.045%
     - 23.58 mW, 0.046%
     - 23.58 mW, 0.046%
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass
   * - cells added / moved in the revision, or spares and base cells rewired
     -
     - 0 / 0; 182 spares and 7 base cells
     -
     - 151 / 26

Every own check passed on each level: the model's self-tests, the trace and
its history, the mutant proofs, the placed flow with equivalence, floorplan
and layout checks, the spare count and trial assignment of ``ptk`` (loop
+0.883 ns against the floor of 0.3 ns, loop spares 3.8 and 3.9 um from their
drivers), scan shift on the placed and routed netlists, the four-state check,
and the revisions' trace, layout, spare reserve and scan checks. The hand-off
views of all four levels were built one corner a session, checked and read
back within their bounds (85.0 ps on ``clk_core`` for the released grade,
worst -44.7 ps at ``scan_in[8]``; 75.0 ps on ``clk_core`` for the grade, whose
worst, -83.6 ps at ``scan_in[8]``, is on ``clk_fabric`` with 166.7 ps). The
design rule decks took 2,131 to 2,543 s a run here against 5,094 to 5,167 s in
the ninth run, on the same machine with two runs fewer beside them; the cause
was not traced.

Release 1.3
-----------

Release 1.3 is commit 324a172. It gives the released grade's base ``ptk``
1,221 spare cells and makes its wall-margin revision ``ptk_eco`` again as a
change of metal and via layers alone that rewires spares; the base's stages
read sign-off's cell Liberty, keep the released pins and abstract, and build
the clock tree with short leaves evened out once routed. The 133.3 MHz grade
``ptk_133`` and its revision ``ptk_133_eco`` are those of release 1.2: their
synthesized netlists, placed and routed DEFs and routed netlists, rebuilt in
this release, equal release 1.2's byte for byte (compared by hash with a
build of 794fb83 for ``ptk_133``; ``ptk_133_eco`` through its recorded
figures).

It was made by one ``make release`` in a new clone of that commit, under the
project's usual parent folder so that the ``lock`` check compared the locked
files, with ``build/`` empty, in 66.1 minutes (18:03 to 19:09 UTC). The
target checked its prerequisites, ran the checks of the RTL, and then ran the
chains of both grades side by side, eight jobs each: each grade's layout and
own checks (for ``ptk`` also the spare count and the trial assignment), its
``signoff run --release`` with the ``record`` check comparing the run with
``runs/signoff.csv``, the revision with its own checks (for ``ptk_eco`` also
the spare reserve check) and its ``--release`` run, and the hand-off views of
both with their read-back. Last, the base's abstract was compared with release
1.2's and the grade's with the base's. Every step passed.

The seventh whole ``make signoff`` (clean clone of 5bc835b,
``runs/signoff.rst``) recorded the figures of ``ptk`` and ``ptk_eco`` first,
and commit 324a172 committed them. The commits between 5bc835b and 324a172
change only documents, run records and pictures.

.. code-block:: text

   prerequisites: all found
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ptk: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ptk_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ptk_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ptk_133_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS lef_grade_footprint: CLASS BLOCK, FOREIGN ptk 0.0 0.0, SIZE 2426.88 BY 1530.9, as in flow/abstract_released.lef
   PASS lef_grade_pins: 191 pins with 253 shapes equal to flow/abstract_released.lef in name, direction, use, layer and rectangle
   PASS lef_grade_footprint: CLASS BLOCK, FOREIGN ptk 0.0 0.0, SIZE 2426.88 BY 1530.9, as in build/ptk/handoff/ptk.lef
   PASS lef_grade_pins: 191 pins with 253 shapes equal to build/ptk/handoff/ptk.lef in name, direction, use, layer and rectangle

The check lines of the four runs are in ``runs/release_1.3_verdicts.txt``.
The figures equal the seventh run's, and the routed DEFs of ``ptk`` and
``ptk_eco`` equal that run's byte for byte:

.. list-table::
   :header-rows: 1

   * - figure
     - ``ptk``
     - ``ptk_eco``
     - ``ptk_133``
     - ``ptk_133_eco``
   * - setup / hold slack, ``func`` (ns)
     - +0.822 / +0.050
     - +0.798 / +0.050
     - +0.160 / +0.026
     - +0.160 / +0.026
   * - ``shift`` setup / hold (ns)
     - +2.641 / +0.073
     - +1.817 / +0.073
     - +2.878 / +0.084
     - +2.934 / +0.084
   * - power, IR drop
     - 43.70 mW, 0.061%
     - 43.70 mW, 0.061%
     - 50.18 mW, 0.082%
     - 50.19 mW, 0.082%
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass
   * - cells added / moved in the revision, or spares and base cells rewired
     -
     - 0 / 0; 177 spares and 7 base cells
     -
     - 154 / 12

Every own check passed on each level: the model's self-tests, the trace and
its history, the mutant proofs, the placed flow with equivalence, floorplan
and layout checks (the clock tree of ``ptk`` at a spread of 0.162 ns and a
latest arrival of 1.733 ns), the spare count and trial assignment of
``ptk``, scan shift on the placed and routed netlists, the four-state check,
and the revisions' trace, layout, spare reserve and scan checks. The hand-off
views of all four levels were built, checked and read back within their
bounds (85.0 ps on ``clk_core`` for the released grade, worst -38.3 ps at
``scan_in[8]``; 75.0 ps for the grade, worst -66.5 ps).

Release 1.2
-----------

Release 1.2 is commit 794fb83. It adds the 133.3 MHz grade ``ptk_133`` and its
wall-margin revision ``ptk_133_eco`` to the released grade and its revision,
whose layouts and figures are those of releases 1.0 and 1.1. It was made by one
``make release`` in a new clone of that commit, under the project's usual
parent folder so that the ``lock`` check compared the locked files, with
``build/`` empty, in 44.0 minutes (04:09 to 04:53 UTC). The target checked
its prerequisites, ran the checks of the RTL, and then ran the chains of both
grades side by side, eight jobs each, with other jobs on the machine: each
grade's layout and own checks, ``signoff run --release`` with the ``record``
check comparing the run with ``runs/signoff.csv``, the revision with its own
checks and its ``--release`` run, and the hand-off views of both with their
read-back. Last, the grade's abstract was compared with the released one.
Every step passed.

The sixth whole ``make signoff`` (commit 737f744, ``runs/signoff.rst``)
recorded the grade's figures first. The commits between it and the release
change only documents, run records and the grade's pictures.

.. code-block:: text

   prerequisites: all found
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ptk: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ptk_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ptk_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ptk_133_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS lef_grade_footprint: CLASS BLOCK, FOREIGN ptk 0.0 0.0, SIZE 2426.88 BY 1530.9, as in build/ptk/handoff/ptk.lef
   PASS lef_grade_pins: 191 pins with 253 shapes equal to build/ptk/handoff/ptk.lef in name, direction, use, layer and rectangle

The check lines of the four runs are in ``runs/release_1.2_verdicts.txt``.
The figures equal the sixth run's:

.. list-table::
   :header-rows: 1

   * - figure
     - ``ptk``
     - ``ptk_eco``
     - ``ptk_133``
     - ``ptk_133_eco``
   * - setup / hold slack, ``func`` (ns)
     - +0.724 / +0.060
     - +0.530 / +0.060
     - +0.160 / +0.026
     - +0.160 / +0.026
   * - ``shift`` setup / hold (ns)
     - +2.250 / +0.083
     - +2.125 / +0.083
     - +2.878 / +0.084
     - +2.934 / +0.084
   * - power, IR drop
     - 45.11 mW, 0.072%
     - 45.11 mW, 0.072%
     - 50.18 mW, 0.082%
     - 50.19 mW, 0.082%
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass

Every own check passed on each level: the model's self-tests, the trace and
its history, the mutant proofs, the placed flow with equivalence, floorplan
and layout checks with the memories' lead on the grade, scan shift on the
placed and routed netlists, the four-state check, and the revisions' trace,
layout and scan checks. The hand-off views of all four levels were built,
checked and read back within their bounds (75.0 ps on ``clk_core`` for the
grade, worst -66.5 ps at ``scan_in[8]``).

Release 1.1
-----------

Release 1.1 is commit e863eea, named by the commit alone since no tag is part
of the repository. It was made by one ``make release`` in a new clone of that
commit with ``build/`` empty and an empty ``HOME``, on eight jobs, in 47.4
minutes (01:01 to 01:48 UTC). The target first checks its prerequisites, then
builds the layout of both levels, runs every own check on each, runs
``signoff run --release`` on both configurations with the ``record`` check
comparing them with ``runs/signoff.csv``, and last builds, checks and reads
back the hand-off views of both levels. Every step passed.

Since release 1.0 the commit adds the prerequisite check, the ``history`` run
with a sweep record at every cycle offset of a read pair in both word orders,
the proof in three parts that the background unit's surviving mutant is
equivalent to the original, and the read-back of the timing models under a
wrapper. The RTL, the constraints and the layout scripts are those of
release 1.0. The fifth whole ``make signoff`` (commit 4f2daf5,
``runs/signoff.rst``) recorded the figures first, and they had not moved.

Verdicts
~~~~~~~~

.. code-block:: text

   prerequisites: all found
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ptk: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ptk_eco: 31 passed; not applicable: rebuilt, levels, faults

The check lines of both runs are in ``runs/release_1.1_verdicts.txt``, which
holds the same checks with the same item counts as release 1.0's.

Own checks
~~~~~~~~~~

.. code-block:: text

   20 passed in 3.63s
   TRACE MATCH: 142 transfers, last at cycle 262208
   trace history: 5 pairs, 0 failed, NUM_SLOTS 24, bench and case of fe29912
   chains: 1300 1301 1300 1301 1301 1300 1301 1301 88
   PASS cell_count: 43,087 cells without buffers and ties, planned 43,100 within 10 % (38,790 to 47,410)
   Verdict: EQUIVALENT (exit 0)
   SCAN PASS: 9 chains shifted
   XCHECK PASS: control outputs known for 64 core cycles after both resets
   SBY  1:04:11 [proof] DONE (PASS, rc=0)     order out of ptk_pixel_in
   SBY  1:06:01 [proof] DONE (PASS, rc=0)     bank-1 spacing
   SBY  1:06:59 [proof] DONE (PASS, rc=0)     background mutant against the original
   SBY  1:08:18 [proof] DONE (PASS, rc=0)     bridge mutant against the original
   chains: 1301 1301 1301 1301 1301 1301 1302 1302 88
   PASS memory_frozen: 8 memories at the places and orientations of build/ptk/route.def
   PASS cell_count: 42,919 cells without buffers and ties, planned 43,100 within 10 % (38,790 to 47,410)
   PASS lef_base: 2690 lines, equal to build/ptk/handoff/ptk.lef
   PASS readback_paths_slow_1p08V_125C: 707 port paths on both sides (355 setup, 352 hold), 178 ports
   PASS readback_slack_slow_1p08V_125C: setup worst -48.0 ps at scan_in[8] (rise data, clk_fabric); hold worst +42.7 ps at scan_in[8] (rise data, clk_fabric); bounds clk_core 85.0 ps, clk_fabric 166.7 ps
   PASS readback_slack_fast_1p32V_m40C: setup worst -28.5 ps at scan_in[8] (rise data, clk_fabric); hold worst +25.3 ps at scan_in[8] (rise data, clk_fabric); bounds clk_core 85.0 ps, clk_fabric 166.7 ps

The labels after the proof lines are added here, in the order in which the
target runs the proofs. The read-back gave the same figures on both levels.
Each own check was also seen to fail on its bad input in the same run: those
of release 1.0, the prerequisite check with an empty ``PATH``, the history
offsets cut at 20 and the history records swapped, the order proof with the
ready ignoring the clearing and with fill beats not counted, the spacing and
comparison proofs on a stream in no order, the comparison with the change
moved to bank 0, and the read-back on a Liberty with a pin dropped and a
direction changed, on the spoilt abstract, on an arc scaled by 1.2, on a
driver counted twice and on a model with no paths.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (e863eea)
     - release 1.0 (6f62f7d)
   * - setup slack func, slow corner (ns)
     - +0.724
     - +0.724
   * - hold slack func, fast corner (ns)
     - +0.060
     - +0.060
   * - setup / hold slack shift, worst corner (ns)
     - +2.250 / +0.083
     - +2.250 / +0.083
   * - power on the workload (mW)
     - 45.11
     - 45.11
   * - static IR drop
     - 0.072%
     - 0.072%
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
   * - cells without buffers and ties
     - 43,087
     - 43,087
   * - frame cycles, record latency
     - 16,384, 68
     - 16,384, 68
   * - mutants, general and control draw; coverage of lines and branches
     - 100%, 90%; 98.7%, 96.8%
     - 100%, 90%; 98.7%, 96.8%
   * - bench, base's eleven runs (s)
     - 21.8
     - 21.5
   * - revision: setup / hold slack (ns)
     - +0.530 / +0.060
     - +0.530 / +0.060
   * - revision: cells added or moved
     - 149
     - 149
   * - revision: mutants, control draw
     - 95% (19 of 20)
     - passed, percentage not recorded
   * - hand-off views: slow setup / fast hold slack, base and revision (ns)
     - +0.7242 / +0.0604, +0.5288 / +0.0604
     - +0.7242 / +0.0604, +0.5288 / +0.0604
   * - hand-off read-back: worst difference setup / hold, slow corner (ps)
     - -48.0 / +42.7 at ``scan_in[8]``, both levels
     - not run

The control draw of the base still counts the background mutant as a
survivor, since the sign-off's mutant check runs the testbench alone. The
proof of ``make survivor-proof`` answers it (``doc/verification.rst``).

Not covered
~~~~~~~~~~~

The release judges what the sign-off command and the own checks judge. The
proof of the background mutant holds for its model: each bank is one word at
a free, fixed address, and the order and spacing of the pixel stream come
from the first two parts. A history record read high word first can pair the
words of two records, as the interface allows, so review case S4 is closed for
the low-word-first order only. The timing models were read back under a
wrapper, not timed inside a chip with its clock tree, and ``scan_in[8]`` reads
up to 48 ps pessimistic for setup and 43 ps optimistic for hold through the
model, within the bound of 166.7 ps. The flow's stages read a later revision
of the kit's cell Liberty than sign-off does (``runs/handoff.rst``).

Release 1.0
-----------

Release 1.0 is commit 6f62f7d. No tag is part of the repository, so the
release is named by that commit alone. It was made by one ``make
release`` in a new clone of that commit with ``build/`` empty, on eight jobs,
in 46.7 minutes (19:36 to 20:23 UTC). The target builds the layout of both
levels, runs every own check on each, runs ``signoff run --release`` on
``signoff/ptk.toml`` and ``signoff/ptk_eco.toml`` without ``--record``, so
that the ``record`` check compares both runs with ``runs/signoff.csv``, and
last builds and checks the hand-off views of both levels. It stops at the
first step that fails. Every step passed.

Verdicts
~~~~~~~~

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ptk: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ptk_eco: 31 passed; not applicable: rebuilt, levels, faults

The check lines of both runs are in ``runs/release_verdicts.txt``.

Own checks
~~~~~~~~~~

.. code-block:: text

   20 passed in 3.56s
   TRACE MATCH: 142 transfers, last at cycle 262208
   trace history: 5 pairs, 0 failed, NUM_SLOTS 24, bench and case of fe29912
   PASS floorplan and scan targets, open items aside
   chains: 1300 1301 1300 1301 1301 1300 1301 1301 88
   PASS cell_count: 43,087 cells without buffers and ties, planned 43,100 within 10 % (38,790 to 47,410)
   Verdict: EQUIVALENT (exit 0)
   SCAN PASS: 9 chains shifted
   XCHECK PASS: control outputs known for 64 core cycles after both resets
   SBY [proof] DONE (PASS, rc=0)
   chains: 1301 1301 1301 1301 1301 1301 1302 1302 88
   PASS memory_frozen: 8 memories at the places and orientations of build/ptk/route.def
   PASS cell_count: 42,919 cells without buffers and ties, planned 43,100 within 10 % (38,790 to 47,410)
   PASS lef_base: 2690 lines, equal to build/ptk/handoff/ptk.lef
   PASS spef_corners: wire capacitance fast_1p32V_m40C 517.89 pF, typ_1p20V_25C 588.51 pF, slow_1p08V_125C 659.13 pF

Each own check was also seen to fail on its bad input in the same run (the
altered trace, a trace one cycle late, the bad floorplan settings, a chain of
1,351 flops and chains two flops apart, the bad DEF, the late clock leaves and
the three-cell netlist, a bypassed scan flop, the core reset never applied,
the bridge with ``register_read`` stuck at 0, a moved memory, and the spoilt
hand-off views).

Figures
~~~~~~~

The release's figures equal those of the README, which come from the whole
``make signoff`` of commit cdc009d, since both layouts are rebuilt exactly.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (6f62f7d)
     - README (cdc009d)
   * - setup slack func, slow corner (ns)
     - +0.724
     - +0.724
   * - hold slack func, fast corner (ns)
     - +0.060
     - +0.060
   * - setup / hold slack shift, worst corner (ns)
     - +2.250 / +0.083
     - +2.250 / +0.083
   * - power on the workload (mW)
     - 45.11
     - 45.11
   * - static IR drop
     - 0.072%
     - 0.072%
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
   * - cells without buffers and ties
     - 43,087
     - 43,087
   * - frame cycles, record latency
     - 16,384, 68
     - 16,384, 68
   * - mutants, general and control draw; coverage of lines and branches
     - 100%, 90%; 98.7%, 96.8%
     - 100%, 90%; 98.7%, 96.8%
   * - revision: setup / hold slack (ns)
     - +0.530 / +0.060
     - +0.530 / +0.060
   * - revision: cells added, moved, removed, resized
     - 141, 8, 18, 0
     - 141, 8, 18, 0
   * - revision: longest and shortest core chain (flops)
     - 1,302, 1,301
     - 1,302, 1,301
   * - hand-off views: slow setup / fast hold slack, base and revision (ns)
     - +0.7242 / +0.0604, +0.5288 / +0.0604
     - +0.7242 / +0.0604, +0.5288 / +0.0604

The bench time differs from run to run with the machine's load: the eleven
runs of the base took 21.5 s and the twelve of the revision 26.7 s in the
sign-off's bench check, against 24.2 s and 30.0 s in the run of cdc009d.
The DRC decks took 13 minutes on the base against 42 in that run, on a machine
that was less loaded.

Not covered
~~~~~~~~~~~

The release judges what the sign-off command and the own checks judge. The
background mutant that survives the testbench stays unproved, the hand-off
timing models were not read back into a chip's timing, and the flow's stages
read a later revision of the kit's cell Liberty than sign-off does
(``README.rst``, ``runs/handoff.rst``).
