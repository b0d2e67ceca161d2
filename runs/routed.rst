Routed layout
=============

The placed netlist at ``NUM_SLOTS`` = 24 was taken through the clock tree,
global and detailed routing, fill and the GDS merge (``make gds``, about 70 s
on 8 threads from the placed database), and its timing was judged by the
sign-off command's ``slack``, ``electrical`` and ``clocks`` checks on the
routed DEF.

The first routed layout met setup by 0.88 ns and missed two checks:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.015285 ns (at least 0),
     u_background.g_bank[0].held_word[5]$_DFF_PP0_/Q to u_background.g_bank[0].u_bank.u_macro/A_DIN[5];
     9 of 21702 endpoints miss, by 0.09079 ns in all
   fail port_buffers: 45 ports meet logic with no buffer or pad between: ahb_hrdata[10], ...

Hold into the background banks had been repaired with 0.1 ns of margin after
the tree, but the global route's longer wires and the extraction took that
margin at the memories' data inputs. Setup and hold are now repaired a second
time on the global route's wires, with the same margin, before the incremental
reroute. The ports had no buffer because placement never added them. Placement
now runs ``buffer_ports``, adds a buffer to each input that it passes over, and
keeps the two reset port buffers, which a later repair had removed because
they drive only a few pins.

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - repair on global route, port buffers
     - reset port buffers kept
     - tree bound 0.08 ns
   * - setup slack, sign-off, slow corner (ns)
     - +0.875
     - +0.971
     - +0.697
     - +0.734
   * - hold slack, sign-off, fast corner (ns)
     - -0.015
     - +0.041
     - +0.063
     - +0.070
   * - ports without a buffer
     - 45
     - 1 (``rst_fabric_n``)
     - 0
     - 0
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - sign-off verdict of the three checks
     - FAIL (slack, electrical)
     - FAIL (electrical)
     - PARTIAL, all three pass
     - PARTIAL, all three pass

The project's own check of the routed layout (``make check-layout``,
``runs/layout_checks.rst``) then found the registers of ``clk_core`` spread
over 0.238 ns at the slow corner, against a target of 0.2 ns. Routing adds
about 0.1 ns to the tree's skew, so the tree is now built to 0.08 ns instead of
0.15 ns. That is the last column above, and the current layout. Placement is
the same in both.

The current layout gives these figures in the flow's own reports:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - loop slack (ns)
     - other
   * - placement (ideal clocks)
     - +0.99
     - -0.55
     - +1.17
     - utilization 53.6%
   * - clock tree and repair
     - +0.89
     - +0.10
     - +0.93
     - ``clk_core`` tree built to 85 ps of skew, latency 1.87 to 1.95 ns,
       2,440 buffers
   * - global route and repair
     - +0.88
     - +0.10
     - +0.92
     - no overflow of real tracks (36 gcell edges over the reduced capacity,
       all with free tracks)
   * - detailed route, extracted
     - +0.81
     - +0.08
     - +0.81
     - 0 router violations, utilization 55.4%, 3.99 m of signal wire

TNS is 0 at every stage. In the flow's extraction the worst setup path after
routing is the association loop against its bound of 4.25 ns
(``u_tracker.claimed`` to ``u_tracker.claimed``, +0.81 ns). Sign-off's
extraction puts the worst setup path in the design at +0.734 ns and the worst
hold path, into the memories' inputs, at +0.070 ns. Every leaf under the
control registers' clock gates and the A2 leaf of ``u_tracker.blob_assoc``
holds at most six sinks, and no clock net drives more than eight.

Checks of the routed layout
---------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-layout``
     - every item passes but ``cell_count`` (43,137 cells against 31,000) and
       the listed ``scan_chain_length`` (1,292 against 1,000). ``clk_core``
       registers spread 0.163 ns at the slow corner and 0.054 ns at the fast
       corner, latest arrival 1.888 ns; ``clk_fabric`` 0.027 ns and 0.591 ns.
       Die 2,426.88 x 1,530.90 um, core 2,406.72 x 1,508.22 um, the frozen
       outline.
   * - ``make scan-shift-routed``
     - all nine chains of ``route.v`` shift 128 bits in exactly their stitched
       lengths (1,291, seven of 1,292, and 88)
   * - sign-off ``slack``, ``electrical``, ``clocks``
     - pass; ``clock_skew_ns`` 0.146, ``port_skew_ns`` 0.075,
       ``clock_slew_ps`` 58

The layout before the change of the tree bound went through a whole sign-off
run, which passed ``placement``, ``antenna``, ``grid``, ``routing``,
``macros``, ``ir``, ``lvs`` and ``drc``. Those checks have not been run on the
current layout. Not run on the current layout either: gate-level simulation
and equivalence of the routed netlist. The figures come from the kit's slow
and fast Liberty of the memories, not from a typical-only model.

Loop registers in the tree
--------------------------

``make loop-tree`` on the routed base rebuilt from commit be9e45c (the layout
of release 1.0, ``build/ptk/route.odb``) printed the same figures as at commit
ef72481:

.. code-block:: text

   loop registers: 48 within 95 x 144 um under 11 leaves
   last buffer common to all: clkbuf_3_5__f_clk_core, buffer 4 from the port
   branch clkbuf_leaf_6_clk_core: 34 registers, 10 buffers to each
   branch clkbuf_leaf_7_clk_core: 14 registers, 9 buffers to each
   ordered pairs: 2256, 952 share only the 4 buffers above the split, the others share 8 or more

A branch is named by its first buffer below the split. Both drive further
buffers, and the 11 leaves lie below them.
