Hand-off views
==============

``make handoff`` was run on the routed layout that passed the whole sign-off
(``runs/signoff.rst``), with the layout stages held as built. It took 27 s on
8 threads and every view check passed. From a fresh clone, with the layout
built first, it took 65 s and gave the same slacks. The project's own checks of
``make signoff`` also passed there in 31 s, the bench build included. The
sign-off command itself was not run.

Extraction rules
----------------

The first timing session extracted the slow corner with the kit's maximum
rules for the flow's extractor, in place of the flow's own rules. Setup then
failed by 8.60 ns, and by 7.07 ns with the kit's nominal rules, against
+0.81 ns with the flow's rules, which is also what the routed stage reports.
The worst path ran through ``u_background`` with single gates of 2 to 4 ns,
and the net at ``_61675_/Y`` read three times the wire capacitance:

.. list-table::
   :header-rows: 1

   * - rules
     - wire capacitance at ``_61675_/Y``
     - worst setup slack, slow corner
   * - flow (``rcx_patterns.rules``)
     - 0.114 pF
     - +0.81 ns
   * - kit, nominal
     - 0.337 pF
     - -7.07 ns
   * - kit, maximum
     - not measured
     - -8.60 ns

The kit's rules disagree with both the flow and the sign-off extraction, so
the views take the flow's rules at every corner. The three SPEF files
therefore carry the same wires. They differ in a few coupling values, because
the threaded extraction does not split couplings the same way each time.

Supply pins in the abstract
---------------------------

The abstract closes every layer in use over the die, TopMetal1 included, so
its obstruction covered the 64 ``VDD`` and ``VSS`` straps. The check
``lef_supply_open`` fails on that file:

.. code-block:: text

   FAIL lef_supply_open: 64 supply shapes under an obstruction, first of VDD at (2408.88, 11.12, 2411.88, 1519.78)

``scripts/handoff_lef.py`` now rewrites the TopMetal1 obstruction as 193
boxes outside the straps, kept 1.64 um from them, and the check passes.

Results
-------

Each corner was timed in a session of its own with the functional
constraints less the port drivers:

.. list-table::
   :header-rows: 1

   * - corner
     - worst setup slack
     - worst hold slack
     - latest clock-to-output in the model
   * - ``slow_1p08V_125C``
     - +0.81 ns
     - +0.16 ns
     - 4.684 ns
   * - ``typ_1p20V_25C``
     - +1.75 ns
     - +0.11 ns
     - 3.050 ns
   * - ``fast_1p32V_m40C``
     - +2.07 ns
     - +0.08 ns
     - 2.059 ns

The abstract has 191 pins (189 signal, ``VDD`` and ``VSS``) on a
2,426.88 x 1,530.90 um block. Each Liberty view has the 189 signal pins and
363 timing groups, and each SPEF 59,127 nets, every one of the 59,120 routed
nets with two or more connections among them. The netlist holds the 187,549
placed instances. Every check was seen to fail on its spoilt input
(``doc/flow.rst``).

Not checked
-----------

The timing models were not compared with flat timing of the block inside a
chip, and the abstract was not read by a chip-level router. The GDS is copied
as the sign-off run judged it and gets no check of its own here. The SPEF files
hold no corner spread of the wires.
