RTL freeze
==========

The RTL is frozen at commit cc6ce64, which set ``NUM_SLOTS`` to 24. No RTL file
has changed since. The whole sign-off runs after it, recorded in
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
