Checks of the routed layout
===========================

``make check-layout`` was run on the routed layout at ``NUM_SLOTS`` = 24
(``runs/routed.rst``), then on the layout rebuilt with a tighter skew bound
for the clock tree. Each run took about 20 s, its failure cases included.

First run
---------

The floorplan items passed on the routed DEF once the chain trace followed the
hold repair's delay cells (748 of them, many on the chains), and the scan
chain length stayed open as listed. Two items failed:

.. code-block:: text

   FAIL clock_skew_clk_core: slow corner: 10335 registers from 1.614 to 1.852 ns,
     spread 0.238 ns, at most 0.20 (earliest u_background.complete_frames[0]$_DFFE_PP0P_/CLK,
     latest u_regs.window_ref_row[5]$_DFF_PP0_/CLK)
   PASS clock_insertion_clk_core: slow corner: latest register arrival 1.852 ns, at most 2.00
   FAIL cell_count: 43,137 cells without buffers and ties, planned 31,000 within 10 % (27,900 to 34,100)

The tree had been built with a skew bound of 0.15 ns. Measured the same way
at each stage, the registers' spread was 0.119 ns after the tree on the
placement estimate, 0.236 ns after global routing and 0.238 ns after detailed
routing and extraction. Routing added about 0.12 ns, close to the 0.09 ns that
the tree builder itself had predicted, so a bound of 0.15 ns could not meet a
routed target of 0.2 ns. The latest registers sit under the capped leaves of
the control registers, one buffer deeper than their neighbours, and the
earliest in the background's frame counter.

Two fixes were tried on copies of the layout. The layout tool's own repair of
the tree after global routing brought the spread to 0.177 ns, but moved every
register later and the latest arrival from 1.98 ns to 2.16 ns, over the
insertion target, so it was not kept. A tree bound of 0.08 ns met both targets
and was kept (``cts_max_skew`` in ``flow/settings.tcl``).

After the fix
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - bound 0.15 ns
     - bound 0.08 ns
   * - ``clk_core`` spread, slow corner (ns)
     - 0.238
     - 0.163
   * - ``clk_core`` spread, fast corner (ns)
     - 0.071
     - 0.054
   * - ``clk_core`` latest arrival, slow corner (ns)
     - 1.852
     - 1.888
   * - memories' clock arrival, slow corner (ns)
     - 1.594 to 1.718
     - 1.717 to 1.800
   * - ``clk_fabric`` spread, slow corner (ns)
     - 0.023
     - 0.027
   * - ``clk_fabric`` latest arrival, slow corner (ns)
     - 0.529
     - 0.591
   * - setup WNS, flow's extraction (ns)
     - +0.91
     - +0.81
   * - hold WNS, flow's extraction (ns)
     - +0.06
     - +0.08
   * - setup WNS, sign-off, slow corner (ns)
     - +0.697
     - +0.734
   * - hold WNS, sign-off, fast corner (ns)
     - +0.063
     - +0.070
   * - sign-off ``clock_skew_ns``, ``port_skew_ns``
     - 0.197, 0.099
     - 0.146, 0.075
   * - sign-off ``clock_slew_ps``
     - 72
     - 58
   * - clock buffers (``clk_core``, ``clk_fabric``)
     - 1,976, 19
     - 2,440, 23
   * - association loop slack (ns)
     - +0.91
     - +0.81
   * - cell area (um2)
     - 1,997,543
     - 2,012,170
   * - utilization of the routed layout
     - 55.0%
     - 55.4%
   * - router violations
     - 0
     - 0

The tighter tree costs 468 clock buffers and 0.7% of cell area. At the flow's
extraction it costs 0.1 ns of setup, while sign-off's ``slack``,
``electrical`` and ``clocks`` checks (``--only slack,electrical,clocks``) pass
with 37 ps more setup slack and 7 ps more hold slack than before. Placement
is unchanged, since the bound acts only from the clock tree on.

The other items of the rebuilt layout:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - outline
     - die 2,426.88 x 1,530.90 um (3.715 mm2), core 2,406.72 x 1,508.22 um
       (3.630 mm2), aspect 1.596, equal to the frozen outline
   * - utilization
     - 52.0% at the floorplan, 55.4% routed (at most 60%)
   * - memories
     - eight, each in its row and orientation, at least 40 um apart, no
       standard cell inside a 20 um halo
   * - pins
     - every signal pin on its edge and band, on Metal3 (west and east) or
       Metal4 (north and south); supply pins on TopMetal1
   * - routing layers
     - no signal wire above Metal5
   * - scan chains
     - 1,291 and 1,292 ``clk_core`` flops, 88 ``clk_fabric``; the length
       stays open against 1,000 (``scan_chain_length``)
   * - cell count
     - 43,137 cells without buffers and ties (46,021 standard cells, 2,882
       buffers, 2 ties), against 31,000 within 10%: fails, open as
       ``cell_count``

``make scan-shift-routed`` shifted 128 bits through each of the nine chains of
the routed netlist, each out after exactly its stitched length, on both
layouts. The check still failed on the copy with one flop of chain 4 bypassed.

Failure cases
-------------

Every run saw each part fail on its bad input:

.. list-table::
   :header-rows: 1

   * - input
     - failing items
   * - ``tests/cases/layout_bad_def.sed``
     - ``outline_die``, ``outline_frozen``, ``memory_rows``, ``pin_placed``
       (the east pins 20 um inside the wider die), ``pin_layers``,
       ``pin_sides``, ``routing_layers``
   * - ``tests/cases/layout_late_leaf.tcl``
     - all four clock items; on the rebuilt layout ``clk_core`` spread
       1.878 ns and latest arrival 3.603 ns, ``clk_fabric`` spread 1.833 ns and
       latest arrival 2.398 ns
   * - ``tests/cases/cell_count_small.v``
     - ``cell_count`` at 3 cells

Not checked
-----------

The clock items use the flow's extraction, not sign-off's. The memories' clock
arrival is reported but has no target. The rebuilt layout has been through
sign-off's ``slack``, ``electrical`` and ``clocks`` checks only. Its DRC, LVS,
antenna, grid, IR and routing checks have not been run, although the layout
before the change passed all of them in a whole sign-off run. The cell count has no fix in the
layout: the RTL is frozen at 24 slots, and the count stays open with its
figure until the specification's size is settled.
