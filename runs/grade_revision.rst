Wall-margin revision at 133.3 MHz
=================================

The revision ``ptk_133_eco`` is the same scripted change as ``ptk_eco``
(``eco/rtl.patch``, ``scripts/eco_patch.py``, ``flow/eco/eco.tcl``) made on the
routed database of the grade. The first tries below ran on the grade's early
layouts in ``build/ptk_133`` and ``build/eco_133`` with eight threads. Flow
figures come from the ``loop:`` and ``worst slack`` lines of
``build/eco_133/eco.log``, sign-off figures from ``signoff run
signoff/ptk_133_eco.toml --only frozen,slack,clocks,goals``.

Cause
-----

On the released grade the patch costs the association loop about 0.2 ns, and
it has 4.25 ns. On the grade's first layout (period and Liberty only, commit
a7f9664) the same patch left the loop at -1.298 ns against its 3.75 ns bound::

   loop: eco_route, worst claimed/valid path arrives at 6.044 ns, required 4.747 ns, slack -1.298 ns against the 3.750 ns bound
      1.119    3.780 v _045520_/Y (sg13g2_nand4_1)
      0.756    4.536 v eco_cell_6/X (sg13g2_or2_1)

The patch script places each new cell at the mean of the pins that it joins.
``eco_cell_6`` joins the loop's ``_045520_`` and ``_045524_`` at (2092.8,
661.5) um and the wall-margin term, whose net reaches the far control
registers, so the mean put it at (1707.8, 808.9) um, 385 um from the loop, and
``_045520_``, a ``sg13g2_nand4_1``, drove the wire there and back.

The patch also loads existing nets with new gates. Two of them landed on
``_002014_``, the output of a ``sg13g2_a22oi_1`` on the path from the
labeler's ``read_select_2`` to the tracker's ``pre`` registers, whose delay
rose to 0.654 ns.

Fix
---

Two settings of the grade, which the released level leaves at their defaults
so that its revision rebuilds byte for byte:

- ``eco_place_rule median``: each new cell starts at the median of the nets
  that it joins, each net counted once at the centre of its other pins. A
  first form that took the median of all pins left ``eco_cell_6`` at
  (1786.1, 763.6) um, because the wall-margin net's many loads outvoted the two
  loop pins, and the loop at -0.910 ns. Counting each net once put it beside
  the loop, at +0.266 ns.
- ``eco_isolate_slack 0.3``: after the new cells are placed, each base net that
  the patch loads and whose setup slack (placement estimate) is under 0.3 ns
  feeds the new loads through a ``sg13g2_buf_1`` of its own. On the first
  layout this took 12 buffers. ``repair_timing -setup -sequence buffer`` in
  its place inserted 734 buffers (``RSZ-0040``), more than the revision's
  300-cell target, and was dropped. From release 1.4 the buffer is a
  ``sg13g2_buf_4`` placed beside the net's driver (``eco_isolate_buffer``,
  ``doc/flow.rst``): placed among the far loads, as here, it left the driver
  to carry the wire, and on the gated RTL of release 1.4 the revision missed
  setup by 0.430 ns (``runs/signoff.rst``, eighth run).

.. list-table::
   :header-rows: 1

   * - try
     - base layout
     - loop, flow (ns)
     - setup, sign-off (ns)
     - cells added or moved
   * - mean place (the patch script's)
     - first (a7f9664)
     - -1.298
     - not run
     -
   * - median of pins
     - first
     - -0.910
     - not run
     -
   * - median of nets
     - first
     - +0.266
     - not run (flow -0.20 on ``read_select_2`` to ``pre[1]``)
     -
   * - median of nets, isolation at 0.3 ns
     - first
     - +0.264
     - -0.038 (``read_select_2`` to ``pre[19]``, 4 endpoints)
     - 167
   * - the same
     - repair margin 0.15 ns and memory advance
     - +0.164 (sign-off)
     - -0.154 (``list_a_capture[2]`` to ``pre[23]``, 12 endpoints)
     - 164
   * - the same
     - all grade settings but the released pins
     - +0.072 (sign-off)
     - +0.046
     - 154

The last two rows show that the patch needs room on the base's paths from the
labeler to the tracker as sign-off times them. With the flow's own estimates
the base kept -0.013 ns there and its revision -0.154 ns. Estimating wires as
sign-off extracts them (``estimate_signoff_wires``) let repair see those paths
and raised them to +0.58 ns on the base, after which the revision passed
(``runs/grade_closure.rst``).
