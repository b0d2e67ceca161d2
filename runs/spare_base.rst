Spare cells in the released grade's base
========================================

Release 1.3 gives the 117.6 MHz base ``ptk`` spare cells, so that its
wall-margin revision can be made with metal and via masks alone. The same
release makes the base's layout stages read the cell Liberty revision that
sign-off reads (0.1.3 in the platform, where the stages of 1.2 read the kit's
0.1.4), and fixes its signal pins from ``flow/pins_released.tcl``. The runs
below separate what each change cost. All are sign-off runs with
``--only placement,slack,electrical,clocks,power,ir`` on layouts built from
the same synthesized netlist (byte-equal to release 1.2's) with eight threads.
Path classes come from ``make path-classes`` on each run.

Runs
----

``SPARE_CELLS=0 make BUILD=build/ptk_nosp gds`` builds the base with the
spare groups left out and every other setting as committed. The first such run
(commit 56e5058) still had the released hold margin everywhere. The spare
layout then left hold into bank 0's mask input ``A_BM[62]`` at +0.007 ns at the
fast corner. The memory's hold requirement there is 0.365 ns, and the path
lost about 0.1 ns between the global route's estimate (+0.10 ns) and the
extracted wires. Two remedies were tried on the spare layout:

* a hold margin of 0.15 ns for every endpoint gave +0.055 ns, but 2,533 hold
  cells where 857 had served, because thousands of scan hops sit between 0.10
  and 0.15 ns;
* sign-off's wire estimates in repair (``estimate_signoff_wires``, as the
  133.3 MHz grade uses) left +0.001 ns and were dropped.

``constraints/ptk_flow.sdc`` now sets a hold uncertainty of 0.1 ns at the
memories' clock pins for the layout stages only, in place of the clocks' 0.05.
Repair then keeps room on the memories' inputs alone. The spare layout gave
+0.076 ns with 884 hold cells (commit 8bd2794 and on).

.. list-table::
   :header-rows: 1

   * - base
     - setup (ns)
     - hold (ns)
     - power (mW)
     - IR
     - placed cells
   * - release 1.2 (Liberty 0.1.4, no spares)
     - +0.724
     - +0.060
     - 45.11
     - 0.072%
     - 58,284
   * - Liberty 0.1.3, released pins, no spares (56e5058)
     - +0.551
     - +0.069
     - 44.04
     - 
     - 
   * - the same with the memories' hold uncertainty (8f2670a)
     - +0.559
     - +0.088
     - 43.91
     - 0.050%
     - 57,530
   * - with spares, released hold margin (56e5058)
     - +0.783
     - +0.007
     - 
     - 
     - 
   * - with 1,221 spares and the memories' hold uncertainty (8f2670a)
     - +0.901
     - +0.076
     - 45.17
     - 0.086%
     - 59,707
   * - with 1,287 spares, final grid and content (4234edb)
     - +0.688
     - +0.063
     - 44.36
     - 0.043%
     - 59,728

Path classes, setup at the slow corner and hold at the fast one, in ns:

.. list-table::
   :header-rows: 1

   * - class
     - no spares (8f2670a)
     - 1,221 spares (8f2670a)
     - 1,287 spares (4234edb)
   * - bank read
     - +1.067
     - +1.033
     - +1.118
   * - history read
     - +1.125
     - +1.006
     - +1.137
   * - A3 matrix
     - +0.843
     - +0.901
     - +0.688
   * - labeler to tracker
     - +1.033
     - +0.993
     - +0.831
   * - association loop
     - +0.559
     - +0.967
     - +0.721
   * - memory inputs
     - +1.322
     - +1.086
     - +1.497
   * - core reset release
     - +2.660
     - +2.540
     - +1.042
   * - pixel inputs
     - +1.432
     - +1.577
     - +1.459
   * - hold into memories
     - +0.092
     - +0.089
     - +0.097
   * - hold out of memories
     - +1.794
     - +1.751
     - +1.766
   * - worst hold
     - +0.088
     - +0.076
     - +0.063

Cost
----

Setup and the path classes move by up to 0.4 ns either way between these
layouts. That is the spread of placement rather than a cost of the spares:
the worst class moves between the association loop and the A3 matrix, and the
loop gains 0.16 to 0.41 ns with spares. The Liberty revision costs 0.17 ns of
worst setup on the first pair (+0.724 ns to +0.551 ns), within the same
spread. The core reset's recovery margin falls from +2.66 to +1.04 ns with the
final spares, whose 65 flops take the core reset too. The spares themselves
cost cells and a little power. The final 1,287 spares and 482 tie cells add
1,769 cells, and the placed count of 59,728 stays 2,272 under the ceiling of
62,000. The whole block draws 44.36 mW against 43.91 mW without spares (1.0%),
of which clock power is 12.43 against 12.30 mW. The first grid, with 78
flops, drew 45.17 mW. IR drop stays under 0.09% of the supply, against 3%.

The first placement's tracker region (``spare_region_registers``, quantiles
0.01 and 0.99 widened by 50 um) spans 1,438 to 2,360 um in x and 445 to
1,202 um in y. The final grid holds 33 logic-rich groups on a 150 by 140 um
pitch inside it and 94 lighter groups on a 150 um pitch elsewhere. The first
grid (8f2670a) left the tracker's share of AOI21 and NOR2 spares at just
twice the patch's use, and some of its groups stood partly outside the region,
so the final one keeps every tracker group whole inside the region, gives it
three AOI21 and two inverters, and puts a flop and a diode in every third
group elsewhere. The four loop spares stand 1.4 um from the drivers of
``_030108_`` and ``_010710_`` as first placed. ``make spare-count`` gives the
count by type (``doc/floorplan.rst``).

Final base, with the short clock leaves (9356558)
------------------------------------------------

The clock-tree settings of ``runs/clock_tree.rst`` (leaves of at most 60 um,
the routed tree evened out within 0.1 ns) changed every layout after the
table above, so the pair was measured once more with them. The base with
spares is the whole sign-off run of a clean clone of commit 5bc835b, whose
layout inputs equal 9356558's (``runs/signoff.rst``). The base without spares
is ``SPARE_CELLS=0 make BUILD=build/ptk_nosp gds`` at 9356558 with
``signoff run --only placement,slack,electrical,clocks,power,ir``; both passed
every check run.

.. list-table::
   :header-rows: 1

   * - figure
     - no spares
     - 1,221 spares and 449 tie cells
   * - setup, slow corner (ns)
     - +0.691
     - +0.822
   * - hold, fast corner (ns)
     - +0.072
     - +0.050
   * - power on the workload (mW)
     - 43.43
     - 43.70
   * - of it clock power (mW)
     - 11.84
     - 11.83
   * - IR drop, worst rail
     - 0.054%
     - 0.061%
   * - placed cells (fill aside)
     - 60,285
     - 61,113
   * - cell area (um2)
     - 1,123,812
     - 1,135,466

Path classes (``make path-classes`` on each run), setup at the slow corner
and hold at the fast one, in ns:

.. list-table::
   :header-rows: 1

   * - class
     - no spares
     - spares
   * - bank read
     - +0.987
     - +0.989
   * - history read
     - +1.056
     - +1.019
   * - A3 matrix
     - +0.691
     - +0.910
   * - labeler to tracker
     - +1.086
     - +1.080
   * - association loop
     - +0.725
     - +0.822
   * - memory inputs
     - +1.057
     - +1.255
   * - core reset release
     - +2.790
     - +2.971
   * - pixel inputs
     - +1.805
     - +1.376
   * - pixel ready
     - +1.851
     - +1.829
   * - track ready
     - +2.029
     - +1.711
   * - track outputs
     - +3.705
     - +3.664
   * - hold into memories
     - +0.072
     - +0.050
   * - hold out of memories
     - +1.775
     - +1.785

With the short leaves the spares cost 0.27 mW (0.6%) and 828 placed cells,
and no class loses more than the placement's spread of about 0.4 ns: the
worst setup path is the A3 matrix without spares and the association loop
with them, both above +0.69 ns. Against release 1.2 (+0.724 ns, +0.060 ns,
45.11 mW) the final base keeps 0.098 ns more setup, 0.010 ns less hold and
draws 1.41 mW less. Hold into the history memory's data input, +0.050 ns, is
the worst hold path; the layout constraints' 0.1 ns of hold uncertainty at the
memories' clock pins keeps it positive.

Not run here
------------

The partial runs above did not include ``drc``, ``lvs``, ``routing`` or the
function checks. An earlier partial run on the spare layout of 56e5058 passed
``equiv``, ``rtl``, ``structure``, ``antenna`` and ``clocks``. The whole
sign-off of the final base is in ``runs/signoff.rst``.
