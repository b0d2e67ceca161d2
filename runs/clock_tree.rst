Clock tree of the spare base
============================

The first whole sign-off chain of the spare base (``ptk`` at febbd24) stopped
in the project's clock-tree check (``make check-layout``):

.. code-block:: text

   FAIL clock_skew_clk_core: slow corner: 10462 registers from 1.790 to 1.998 ns,
     spread 0.208 ns, at most 0.20 (earliest spare_t26_flop_0/CLK,
     latest u_background.g_bank[1].captured_word[1]$_DFF_PP0_/CLK)
   PASS clock_insertion_clk_core: slow corner: latest register arrival 1.998 ns, at most 2.00

The same layout rebuilt at 2049ea9 gave the same figures. Its arrivals, read
the way the check reads them (extracted, slow corner), fall into a tail of 35
registers under 1.81 ns on two leaves of the ungated tree over the tracker
(``clknet_leaf_75``, a ``sg13g2_buf_16`` driving nine sinks, and
``clknet_leaf_76``), and a tail of 31 registers over 1.99 ns on capped leaves
behind the background unit's and the tracker slots' clock gates. With the
spare flops taken out of the count the spread was still 0.208 ns, so the
spread is the tree's and not the idle flops'. The tree builder's log keeps
101 ps back for routing, more than the bound of 80 ps, and predicts a skew of
106 ps plus 59 ps from routing.

Variants
--------

Each variant took the placed base of 2049ea9 (``build/ptk/place.odb``) and ran
the clock-tree, global-route and route stages of the flow with one change, on
three threads each; the base itself (e0) gave the same arrivals on three
threads as on eight. Spread and latest arrival are measured as the check
measures them; slack is the route stage's own (flow extraction).

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - spread (ns)
     - latest (ns)
     - setup (ns)
     - hold (ns)
   * - e0
     - none
     - 0.208
     - 1.998
     - +0.74
     - +0.05
   * - e1
     - tree bound 0.05 ns
     - 0.201
     - 1.706
     - +0.92
     - +0.05
   * - e2
     - leaves of at most 60 um (``-sink_clustering_max_diameter``)
     - 0.201
     - 1.659
     - +1.00
     - +0.08
   * - e3
     - the tree evened out once more right after it is built, on estimates
     - 0.200
     - 1.997
     - +0.73
     - +0.04
   * - e4
     - the routed tree evened out within 0.1 ns, rerouted and extracted
     - 0.144
     - 2.137
     - +0.70
     - +0.03
   * - e5
     - e2 and e3
     - 0.212
     - 1.752
     - +0.66
     - +0.06
   * - e6
     - e1 and e2
     - 0.191
     - 2.293
     - +0.77
     - +0.09
   * - e7
     - e2 and e4, the routed repair after fill
     - 0.164
     - 1.735
     - +0.96
     - +0.03
   * - e8
     - e2 and e4, the routed repair before fill (kept)
     - 0.162
     - 1.733
     - +0.96
     - +0.03

e4 and e7 are the tree tool's own figures after its repair: 0.70 and 0.96 ns
of setup, 28.9 and 31.8 ps of hold. A variant e9, e8 judged by skew alone
instead of by slack, gave the same layout as e8.

Reading
-------

- A tighter bound (e1) or leaves of at most 60 um (e2) cut the insertion by
  0.29 and 0.34 ns, but the routed spread stayed at 0.201 ns: routing still
  adds about 0.1 ns that the builder does not see.
- Evening out the tree on estimates (e3, e5) changes nothing that routing
  keeps.
- Evening out the routed tree (e4) closes the spread but moves every register
  later, past the insertion bound of 2.0 ns, as it did on release 1.0's layout
  (``runs/layout_checks.rst``). On the short leaves of e2 the same repair keeps
  the insertion at 1.73 ns (e7, e8).
- Leaves of at most 60 um also gave the best setup, since the tree's latency,
  derated by 5% on the launch and capture branches, fell by a third of a
  nanosecond.

e8 was taken into the released grade's settings (``cts_max_diameter`` 60 and
``routed_clock_skew`` 0.1 in ``flow/levels/ptk.tcl``; the repair of the routed
tree is the layout hook named in ``tools/``, since it is the layout tool's
own command). The 133.3 MHz grade sets neither, and its synthesized, placed
and routed netlists and DEFs rebuilt at 9356558 equal those of release 1.2
(794fb83) byte for byte.

At 9356558 the rebuilt base gave:

.. code-block:: text

   PASS clock_skew_clk_core: slow corner: 10462 registers from 1.570 to 1.733 ns,
     spread 0.162 ns, at most 0.20 (earliest u_labeler.list_a_capture[16]$_DFF_P_/CLK,
     latest u_tracker.g_slot[6].u_slot.number[0]$_DFFE_PP0P_/CLK)
   PASS clock_insertion_clk_core: slow corner: latest register arrival 1.733 ns, at most 2.00
   PASS clock_skew_clk_fabric: slow corner: 88 registers from 0.508 to 0.522 ns, spread 0.015 ns

and sign-off's ``slack`` check alone on e8 (``signoff run --only slack``)
gave setup +0.822 ns and hold +0.050 ns, against +0.688 and +0.063 ns on the
spare base at 4234edb (``runs/spare_base.rst``).

Trees of the gated RTL
----------------------

The first whole run of the gated RTL (a clean clone of ac3c32e) stopped in
both grades' clock checks, before sign-off:

.. code-block:: text

   ptk      FAIL clock_insertion_clk_core slow corner: latest register arrival 2.296 ns, at most 2.00
   ptk_133  FAIL clock_skew_clk_core slow corner: 10430 registers from 1.644 to 1.872 ns,
              spread 0.228 ns, at most 0.20 (earliest u_pixel_in.capture_last$_DFF_PP0_/CLK,
              latest u_labeler.carry_blob[40]$_DFF_P_/CLK)

In ``ptk`` the spread held (0.185 ns) but every register arrived about
0.55 ns later than in 1.3. The deepest gated branches below their gates were
those of 1.3 (the tracker's ``u_blob_gate`` and ``u_track_gate``, 0.82 to
0.90 ns), while the path from the clock port to those gates had grown from
0.85 to 1.39 ns. The tree builder's log gave the cause: with the new gates it
kept to the families of ``sg13g2_buf_1`` alone and reported 30% more latency
for it, and its root and first level were ``sg13g2_buf_4`` cells of 0.34 and
0.37 ns, where 1.3 had ``sg13g2_inv_8`` and ``sg13g2_inv_16``. Naming the
buffer and inverter families of 1.3's tree (``cts_buffers``) gave, on the
same netlist:

.. code-block:: text

   PASS clock_skew_clk_core slow corner: 10490 registers from 1.612 to 1.799 ns, spread 0.187 ns
   PASS clock_insertion_clk_core slow corner: latest register arrival 1.799 ns, at most 2.00

In ``ptk_133`` the builder reported a skew of 87.6 ps on its estimates, and
the routed registers spread 0.228 ns, with eight input capture registers of
``u_pixel_in`` at 1.644 ns and 295 registers on 40 leaves under 1.692 ns.
At global route the estimates placed other registers first, so the early
leaves show only in extracted wires. Tried on the same netlist, each a routed
layout with the clock check:

.. list-table::
   :header-rows: 1

   * - change
     - registers (ns)
     - spread (ns)
     - result
   * - none
     - 1.644 to 1.872
     - 0.228
     - spread fails
   * - routed repair within 0.1 ns (as ``ptk``)
     - 1.982 to 2.134
     - 0.151
     - insertion fails; the memories' advance is undone (memories at 1.74 to
       1.87 ns), setup 0.22 to 0.13 ns and hold 0.06 to 0.02 ns by the flow
   * - routed repair within 0.15 and 0.18 ns
     - 1.854 to 2.046, 1.863 to 2.042
     - 0.192, 0.179
     - insertion fails
   * - routed repair without a skew limit, with ``-no_timing``, or with no
       useful skew and judged by skew
     - unchanged, or 1.943 to 2.134
     - 0.228, 0.191
     - fails
   * - leaves of at most 60 um
     - 1.835 to 2.038
     - 0.203
     - both fail
   * - a build skew bound of 0.05 ns, or gate cloning
     - 1.644 to 1.872
     - 0.228
     - no change
   * - a ``sg13g2_buf_1`` on each early leaf
     - 1.690 to 2.013
     - 0.322
     - overshoots
   * - a ``sg13g2_buf_4`` on each early leaf (``routed_leaf_spread`` 0.18)
     - 1.692 to 1.872
     - 0.180
     - passes, the memories at 1.512 to 1.636 ns as before

The last is the grade's setting (``flow/leaf_delay.tcl``). The flow's own
figures on that layout were setup +0.22 ns and hold +0.06 ns, as without it.
The figures of both levels at sign-off are in ``runs/signoff.rst``.

In the ninth whole run (clean clone of c963c70) the project's clock check on
the routed bases found the released grade's registers from 1.470 to
1.659 ns (spread 0.188 ns, latest 1.659 ns against 2.0; 1.666 ns and
0.196 ns on its metal-only revision, whose rewired spares load the same
leaves) and the 133.3 MHz grade's from 1.463 to 1.643 ns (spread 0.180 ns;
0.184 ns on its revision), with the grade's nine memory clock pins 0.168 to
0.210 ns ahead of the registers' mean (``build/LEVEL/layout_checks/clocks.log``).
