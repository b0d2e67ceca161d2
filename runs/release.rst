Release 1.0
===========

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
--------

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ptk: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ptk_eco: 31 passed; not applicable: rebuilt, levels, faults

The check lines of both runs are in ``runs/release_verdicts.txt``.

Own checks
----------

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
-------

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
-----------

The release judges what the sign-off command and the own checks judge. The
background mutant that survives the testbench stays unproved, the hand-off
timing models were not read back into a chip's timing, and the flow's stages
read a later revision of the kit's cell Liberty than sign-off does
(``README.rst``, ``runs/handoff.rst``).
