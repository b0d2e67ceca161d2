Whole sign-off runs
===================

Two whole runs of ``signoff run signoff/ptk.toml`` were made on the routed
block at ``NUM_SLOTS`` = 24, both modes (``func`` and ``shift``) at the slow,
typical and fast corners, with 8 cores.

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

Not signed off
--------------

The sign-off command passes, but two of the project's own checks stay open and
are listed in ``signoff/pending``: the cell count (43,087 cells without buffers
and ties against the specification's 31,000) and the length of the core scan
chains (1,301 flops against the plan's 1,000). The design is therefore not
signed off. The wall-margin revision is recorded in ``runs/eco.rst``.
