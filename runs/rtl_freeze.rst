RTL freeze
==========

The RTL is frozen at commit cc6ce64, which set ``NUM_SLOTS`` to 24. No RTL file
changed after it until the clock enables of release 1.4 (Change after the
freeze, below). The whole sign-off runs after the freeze and before that change, recorded in
``runs/signoff.rst``, asked for no RTL change: their only failures came from the
testbench's reset at time zero, from the sign-off configuration's lists of
crossings and unread inputs, and from the missing record file.

From the freeze on, an RTL change needs a reason from a report, a review or a
failing test, must reproduce ``tests/cases/workload/trace.txt`` cycle for cycle
(``make trace-check``), and is judged by the coverage check, which now runs in
``make test``.

The outline was computed at the freeze from the synthesized area, with the
scan flops counted, at 52% utilization and 1.6:1 (``scripts/outline.py``), and
holds for every later run, the wall-margin revision included.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 2,426.88 x 1,530.90 um (3.715 mm2)
   * - core
     - 2,406.72 x 1,508.22 um (3.630 mm2), 1.596:1
   * - utilization at the floorplan
     - 52.0% (standard cells with scan flops, and the eight memories)
   * - memories
     - 0.879 mm2

Change after the freeze: clock enables
--------------------------------------

The RTL was changed once after the freeze, for the workload power of the
released grade, whose goal is 39.3 mW against release 1.3's 43.70 mW. The
reason is the breakdown of 1.3's base in ``runs/power.rst``, committed at
3b651df before the first change. It shows the labeler's run queue and line
buffer clocked on nearly every cycle while they change on under 1% of them
(rows R1 to R6), the engine stage and capture registers loaded every cycle
(R7 to R14), and the memories' read and write enables high on idle cycles
(M1 to M4). Each commit cites its rows.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - rows
     - power of its routed layout (mW)
   * - 8c1368d
     - run queue entries behind a gate each (C1)
     - R1 to R5
     - 31.74
   * - 2b7eedf
     - line buffer held in place with a write pointer (C2)
     - R6.0 to R6.7
     - 25.56
   * - 3e8683c
     - engine stages, list captures and box registers behind gates (C3)
     - R7, R8, R10 to R14
     - 24.40
   * - cb36b2d
     - memory read and write enables held low when idle (C4)
     - M1 to M4
     - 20.95

Every change is cycle-exact. After each commit the testbench passed its 11
runs and ``make trace-check`` matched the 142 transfers of the workload's
reference trace on the same cycles. The lockstep bench (``make lockstep``),
which runs release 1.3's RTL beside the working RTL and compares every output
in every cycle, passed its 14 runs on the final RTL at ac3c32e. The outline,
the pins and the wall-margin patch in ``eco/`` are unchanged; the patch applies
to the new RTL as it stands, since it touches neither the labeler nor the
memory wrappers. The power figures come from ``signoff run --only power`` on
layouts without the four loop spares, listed in ``runs/runs.csv``.

The first whole run of the gated RTL then failed sign-off's ``rtl`` check on
both grades: the run queue's entries, each written on its own gated clock,
left ``queue_op`` to ``queue_blob`` as memories with 32 clocks, which the
check's reading of the RTL cannot map. Commit 156de1c holds each entry's fields
in registers of its own generate block and reads them through wire arrays, as
the line buffer does. The function is unchanged: the testbench's 11 runs, the
reference trace and the lockstep bench's 14 runs passed again, and sign-off's
``rtl``, ``structure`` and ``equiv`` checks passed on a layout of that RTL
(``signoff run --only rtl,structure,equiv``).
