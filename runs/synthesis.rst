Synthesis by unit
=================

The RTL is synthesized at 8.5 ns on the slow corner with register names kept
(``make synth``) and counted by unit with ``make cells``, which builds the
units apart so that every cell carries its unit's name. The count run and the
flat run differ by a few cells.

At ``NUM_SLOTS`` = 24
---------------------

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
     - area with scan flops (um2)
   * - ``u_labeler``
     - 17,814
     - 3,533
     - 308,644
     - 360,166
   * - ``u_tracker``
     - 16,766
     - 2,866
     - 281,559
     - 323,268
   * - ``u_registration``
     - 5,647
     - 2,201
     - 143,128
     - 175,076
   * - ``u_background``
     - 3,378
     - 1,183
     - 77,713
     - 94,885
   * - ``u_history``
     - 621
     - 208
     - 14,094
     - 17,114
   * - ``u_track_out``
     - 524
     - 132
     - 9,795
     - 11,711
   * - ``u_regs``
     - 457
     - 72
     - 7,744
     - 8,789
   * - ``u_pixel_in``
     - 413
     - 101
     - 7,692
     - 9,158
   * - ``u_bridge``
     - 333
     - 123
     - 8,290
     - 10,170
   * - top and reset synchronisers
     - 63
     - 4
     - 726
     - 784
   * - total
     - 46,016
     - 10,423
     - 859,386
     - 1,011,121

The flat netlist holds 46,029 cells and 10,423 flops (1.736 mm2 with the
memories). Going from 32 to 24 slots removed 7,646 cells and 888 flops, all in
the tracker, so a slot costs about 955 cells and 111 flops. The count is still
1.5 times the planned 31,000 cells, and the 10,319 ``clk_core`` flops give
chains of 1,292, so the chain length of 1,000 stays missed (about 2,300 flops
too many for eight chains). Synthesis estimates 0.08 ns of spare at 8.5 ns. Its
latest path still runs from ``u_labeler.read_select_2`` to the tracker's
``pre`` registers. The association loop (``claimed`` and ``valid`` back to
themselves) was 2.84 ns in the synthesized netlist without wires, well inside its
bound of 4.25 ns.

At ``NUM_SLOTS`` = 32
---------------------

The first synthesis of the full RTL, whose count set ``NUM_SLOTS`` to 24.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
     - area with scan flops (um2)
   * - ``u_tracker``
     - 24,412
     - 3,754
     - 394,857
     - 449,347
   * - ``u_labeler``
     - 17,745
     - 3,533
     - 307,418
     - 358,954
   * - ``u_registration``
     - 5,656
     - 2,201
     - 143,232
     - 175,180
   * - ``u_background``
     - 3,368
     - 1,183
     - 77,585
     - 94,756
   * - ``u_track_out``
     - 522
     - 132
     - 9,738
     - 11,654
   * - ``u_history``
     - 516
     - 208
     - 13,013
     - 16,033
   * - ``u_pixel_in``
     - 414
     - 101
     - 7,714
     - 9,180
   * - ``u_regs``
     - 292
     - 72
     - 5,573
     - 6,626
   * - ``u_bridge``
     - 253
     - 123
     - 7,238
     - 9,024
   * - top and reset synchronisers
     - 49
     - 4
     - 562
     - 620
   * - total
     - 53,227
     - 11,311
     - 966,932
     - 1,131,375

The flat netlist holds 52,925 cells and 11,311 flops (area 1.842 mm2 with the
memories). Synthesis estimated 0.11 ns of spare at 8.5 ns, the latest path
running from ``u_labeler.read_select_2`` to the tracker's ``pre`` registers.

The count is 1.7 times the planned 31,000 cells, and the flops are 1.5 times
the planned 7,350. The tracker and the labeler hold 80% of the cells. With
eight ``clk_core`` chains the flops give chains of 1,403, over the limit of
1,000, so the chain check fails until the flop count falls to 8,000 or below
(about 3,300 fewer flops). This figure was taken on the working tree of the RTL
before all units were committed, so it moves as the RTL does.

Not run: a synthesis at values of ``NUM_SLOTS`` other than 24 and 32.
