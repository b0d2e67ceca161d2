Placement
=========

At ``NUM_SLOTS`` = 24
---------------------

The netlist of 46,029 cells was placed in a core of 2,406.72 x 1,508.22 um
(52.0% at the floorplan, 1.596:1), with the layout reading the technology LEF
that sign-off reads. Placement ran global placement, scan stitching,
timing-driven placement, ``repair_design``, setup repair and detailed
placement against ``constraints/flow.sdc``, in which ``scan_en`` and
``scan_mode`` are free. With ideal clocks at the slow corner:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, TNS
     - +0.94 ns, 0
   * - hold WNS (ideal clocks, before the tree)
     - -0.55 ns, at the bank inputs
   * - association loop
     - 2.47 ns, slack +1.17 ns against its bound of 4.25 ns
   * - utilization after repair
     - 53.6%
   * - scan chains
     - 1,291 and 1,292 ``clk_core`` flops, 88 on chain 8

The worst setup path still runs from ``u_labeler.read_select_2`` to the
tracker's ``pre`` registers (+0.94 ns). The placed netlist was proved equal to
the RTL (``make equivalence``, exit 0). ``make early`` read the placed DEF and
passed ``constrained`` and ``exceptions`` in both modes, and its ``sdc`` check
failed only because the limits give no ``[[timing.port]]`` entry for the scan
ports, for the ports' driver and load, and for the shift mode's budgets. With
those entries added in a scratch copy of the configuration, the same run ended
SIGNOFF PARTIAL with every check passing.

Before the change of technology LEF, ``make early`` stopped at reading the DEF
(``cannot find VIA GENERATE rule ... viaTop1Array``), because the kit's LEF names
the TopMetal1 via rule otherwise than the flow platform's LEF that sign-off
reads.

At ``NUM_SLOTS`` = 32, with and without setup repair
----------------------------------------------------

The first placement of the full RTL ran global placement, scan stitching,
timing-driven placement, ``repair_design`` and detailed placement, with no
timing repair. At 8.5 ns on the slow corner, with 5% derates and 0.25 ns of
uncertainty and ideal clocks, the worst path missed by 1.32 ns:

.. code-block:: text

   Startpoint: u_labeler.label_count[1]$_DFFE_PP0P_
   Endpoint: u_labeler.queue_count[4]$_DFF_PP0_
        5    0.951    0.951 ^ u_labeler.label_count[1]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
        5    1.375    2.326 v _047072_/Y (sg13g2_nand2b_1)
                     -1.315   slack (VIOLATED)

The path has about forty cell levels, and its first two cells drive long wires
with weak cells (2.3 ns in two stages). Setup repair was added after
``repair_design``. Keeping logic and pins (``-skip_pin_swap``) left 0.52 ns;
letting the repair swap pins and rebuild logic met the clock with 0.94 ns to
spare, and the placed netlist was proved equal to the RTL again.

.. list-table::
   :header-rows: 1

   * - placement
     - WNS (ns)
     - TNS (ns)
     - utilization
   * - no timing repair
     - -1.32
     - -628.0
     - 53%
   * - setup repair, pins kept
     - -0.52
     - -0.65
     - 53%
   * - setup repair
     - +0.94
     - 0.00
     - 53%

The worst path after repair runs from ``u_labeler.read_select_2`` to
``u_tracker.pre[20]`` (slack 0.94 ns). Hold (-0.54 ns) is left to the clock tree
stage. The clocks are ideal here, and the routed timing will differ.
