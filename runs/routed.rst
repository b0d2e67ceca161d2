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
   * - setup slack, sign-off, slow corner (ns)
     - +0.875
     - +0.971
     - +0.697
   * - hold slack, sign-off, fast corner (ns)
     - -0.015
     - +0.041
     - +0.063
   * - ports without a buffer
     - 45
     - 1 (``rst_fabric_n``)
     - 0
   * - router violations
     - 0
     - 0
     - 0
   * - sign-off verdict of the three checks
     - FAIL (slack, electrical)
     - FAIL (electrical)
     - PARTIAL, all three pass

The last run gives these figures in the flow's own reports:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - loop slack (ns)
     - other
   * - placement (ideal clocks)
     - +1.00
     - -0.55
     - +1.13
     - utilization 53.6%
   * - clock tree and repair
     - +0.94
     - +0.10
     - +1.05
     - ``clk_core`` skew 158 ps, latency 1.71 to 1.87 ns, 1,976 buffers
   * - global route and repair
     - +0.90
     - +0.10
     - +1.04
     - no overflow of real tracks (about 55 gcell edges over the reduced
       capacity, all with free tracks)
   * - detailed route, extracted
     - +0.91
     - +0.06
     - +0.91
     - 0 router violations, utilization 55%, 5.30 m of wire

TNS is 0 at every stage. In the flow's extraction the worst setup path after
routing is the association loop against its bound of 4.25 ns
(``u_tracker.claimed`` to ``u_tracker.claimed``, +0.91 ns). Sign-off's
extraction puts the worst path in the background's update,
``u_background.select_beat[8]`` to ``u_background.step_level[5]`` (+0.697 ns),
0.2 ns below the flow's figure for the design. The
worst hold paths end at the memories' inputs. Every leaf under the control
registers' clock gates and the A2 leaf of ``u_tracker.blob_assoc`` holds at
most six sinks, and no clock net drives more than eight.

Not run on this layout: DRC, LVS, the routing, antenna, grid and IR checks of
the sign-off command, gate-level simulation and equivalence of the routed
netlist. The figures come from the kit's slow and fast Liberty of the
memories, not from a typical-only model.
