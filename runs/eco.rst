Wall-margin revision layout
===========================

The wall-margin revision is built as a patch on the routed base layout, which
stays as ``make gds`` leaves it. ``make eco-synth`` synthesizes the patched
copy of the sources (``build/eco/src``) with the base synthesis script and
constraints. ``make eco-layout`` then copies the changed logic of that netlist
into a copy of the routed base database, places and routes it, and writes
``build/eco/route.odb``, ``route.def`` and ``route.v``. ``make eco-gds`` merges
the GDS, and ``make eco-check`` runs the sign-off command's layout and
equivalence checks on it with ``signoff/ptk_eco.toml``. From synthesis to GDS
the revision takes about 35 s on 8 threads, and two builds gave the same patch
and the same routed DEF.

Patch
-----

No tool computes a functional patch, so ``scripts/eco_patch.py`` finds it from
the two netlists. Every net of the routed base and of the revision's netlist
gets a value under one set of random values on the registers, clock gates,
memories and ports, which both netlists share by name. Part of each value is
drawn with a low or a high density of ones, so that wide AND and OR trees
change too. A register input of the revision is taken as unchanged when its
value and its set of structural leaves equal those of the base register, and
as changed when it reads a new register. The revision adds five flops
(``u_regs.wall_margin[3:0]`` and ``u_tracker.blob_near_wall``) and changes 81
register inputs: ``claimed``, ``valid`` and ``load_slot`` of all 24 slots,
``load_new``, ``slots_full``, bits 12 to 15 of the bridge's read word, and
three line buffer entries of the labeler. The last three differ in their
structural leaves only, their values are equal, and the equivalence check
proves them unchanged, so they are left as they are.

Each changed input is first mended, where it can be, by one gate on a base
net: a net whose every reached register needs the new flag is ANDed or ORed
with it, and all its loads move to the gate. The random values cannot tell
the right gate from one that differs only in rare states (a blob with no
candidate next to a wall), so each choice is proved by an SMT miter of one
reached register input against the revision's netlist. In the run below the
solver refused 33 gates that the values had let through, among them an AND on
``_010736_`` that an earlier version of the script had taken on the values
alone. Two gates mended 74 inputs:

.. code-block:: text

   rewired _010710_ through eco_cell_6 (and_not u_tracker.blob_near_wall$_DFF_PP0_), mending 48 inputs
   rewired _030108_ through eco_cell_8 (or u_tracker.blob_near_wall$_DFF_PP0_), mending 26 inputs

The other inputs (the read word) and the new flops get their cones copied
from the revision's netlist, reusing every base net of equal value and
leaves. A reused net at the fanout limit is passed over for a free copy of the
same signal, or split by a buffer. Gates left without loads are removed. New
flops become scan flops and join the nearest clock leaf of their own gate that
has fewer than eight sinks. Each is stitched into one of the shortest core
chains, after the flop of that chain nearest to its leaf, so that the eight
core chains stay within one flop of each other.

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - scan flops added
     - 5
   * - gates added (near-wall compare 112, read word 22, rewiring 2)
     - 136
   * - gates removed as dead
     - 18
   * - base cells moved aside to make room
     - 8
   * - base cells resized
     - 0
   * - nets routed again (sign-off's ``frozen`` count)
     - 401

The 141 added and 8 moved cells stay under the 300 cells that the revision
may add or move, which the sign-off now holds as a goal (below).

.. list-table::
   :header-rows: 1

   * - new flop
     - clock leaf (sinks before, after)
     - chain (flops after)
     - stitched after
   * - ``u_regs.wall_margin[0]``
     - ``u_regs_u_ctrl_gate_leaf1`` under the CTRL gate (5, 8)
     - 5 (1,301)
     - ``u_tracker.g_slot[23].u_slot.qx[0]``
   * - ``u_regs.wall_margin[1]``
     - the same leaf
     - 2 (1,301)
     - ``u_labeler.queue_blob[7][16]``
   * - ``u_regs.wall_margin[2]``
     - the same leaf
     - 0 (1,301)
     - ``u_labeler.queue_blob[7][2]``
   * - ``u_regs.wall_margin[3]``
     - ``u_regs_u_ctrl_gate_leaf0`` under the CTRL gate (4, 5)
     - 7 (1,302)
     - ``u_regs.ctrl_enable``
   * - ``u_tracker.blob_near_wall``
     - ``clknet_leaf_24__000511_`` under ``u_tracker.u_blob_gate`` (7, 8)
     - 6 (1,302)
     - ``u_tracker.distance[19][5]``

The first layout of the revision (commit 658f77e) stitched each new flop after
a flop of its own leaf, which put four of them on chain 7 (1,305 flops against
1,300 on chains 0, 2 and 5) and failed the chains' balance once the project's
layout checks were run on the revision. The chains of the revision now hold
1,301 flops (chains 0 to 5) and 1,302 (chains 6 and 7), and 88 on chain 8. The
three flops stitched outside their leaf's chain take a longer scan wire, which
shift mode has 40 ns for.

The revision's RTL registers the near-wall flag behind the A2 blob registers'
clock gate, not on the ungated clock beside ``blob_assoc``, so the A2 leaf
that the base capped at six sinks is not used. One leaf of the blob gate had
room for it. All 10,498 scan flops trace on the nine chains of the routed
netlist (``scripts/scan_chains.py``).

Layout
------

``flow/eco/eco.tcl`` reads the copy of the base, starts an incremental global
route, sources the patch and puts each new cell at the mean of what it
connects to. Fill within 20 um and two rows of each new cell is taken out,
plain logic cells there may move aside (flops, clock gates and the clock
tree's buffers may not), and every other cell is locked while the new cells
are legalized. Fill that no cell took comes back under its own name (1,914 of
2,132), and the rest of the gaps get new fill. The touched nets (247 in the
layout script's count) lose their wires, and the incremental global route and
the detailed router route them again (277 router violations after the first
pass, none after the second).

The first legalization locked every base cell. It found no room near the
near-wall flag's first place and moved it 208 um, so the neighbours are now
free to move aside. The first routed revision also put 11 loads on one base
pin (``_040463_/Y``) and 10 on a buffer in shift mode, and failed the
``electrical`` check's fanout limit of 8. The patch now passes over copies at
the limit.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - revision
   * - setup slack func, slow / typ / fast, sign-off (ns)
     - +0.724 / +1.948 / +2.253
     - +0.530 / +1.887 / +2.252
   * - hold slack func, slow / typ / fast, sign-off (ns)
     - +0.249 / +0.141 / +0.060
     - +0.249 / +0.140 / +0.060
   * - setup slack shift, slow corner, sign-off (ns)
     - +2.250
     - +2.125
   * - association loop at the flow's extraction, arrival against the 4.25 ns bound (ns)
     - 4.443 (slack +0.712)
     - 4.653 (slack +0.515)
   * - clk_core latency and skew, slow corner, sign-off (ns)
     - 1.644, 0.144
     - 1.645, 0.144
   * - router violations
     - 0
     - 0
   * - flops
     - 10,493
     - 10,498

The figures are those of the whole ``make signoff`` run from a clean checkout
of commit cdc009d (``runs/signoff.rst``), whose base layout equals that of the
third whole run.
The worst setup path of both layouts is the association loop (in the revision
from ``u_tracker.claimed[0]`` to ``u_tracker.valid[21]``), which the near
wall term lengthens by 0.2 ns.

Sign-off
--------

On the first layout of the revision (commit 658f77e, chains not yet
balanced), ``signoff run signoff/ptk_eco.toml --only
frozen,equiv,slack,electrical,clocks,routing -j 8`` gave:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  frozen       5 of 5 items passed
         note: clock_tree: frozen.except allows 5 changes
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   figures: cells_added=141 cells_moved=4 cells_removed=18 cells_resized=0 nets_rerouted=355

The frozen table keeps pins, pin order, outline and clock tree, and lists the
five new flops as the only new sinks of the tree. Worst slack by mode and
corner of the current layout, from the whole run of cdc009d:

.. list-table::
   :header-rows: 1

   * - corner
     - setup, func
     - hold, func
     - setup, shift
     - hold, shift
   * - slow_1p08V_125C (ns)
     - +0.530
     - +0.249
     - +2.125
     - +0.294
   * - typ_1p20V_25C (ns)
     - +1.887
     - +0.140
     - +4.425
     - +0.184
   * - fast_1p32V_m40C (ns)
     - +2.252
     - +0.060
     - +5.744
     - +0.083

Own checks of the revision
--------------------------

``make eco-own-checks`` runs the project's own checks on the revision, as
``make signoff`` runs them on the base: the trace at margin 0
(``eco-trace-check``), ``eco-check-layout``, and the scan shift and four-state
check of the revision's routed netlist and RTL. In the run of cdc009d all
passed, each also seen to fail on its bad input:

.. code-block:: text

   chains: 1301 1301 1301 1301 1301 1301 1302 1302 88
   PASS memory_frozen: 8 memories at the places and orientations of build/ptk/route.def
   PASS cell_count: 42,919 cells without buffers and ties, planned 43,100 within 10 % (38,790 to 47,410)
   memory comparison seen to fail on tests/cases/memory_moved.sed
   SCAN chain 6: 128 bits out after exactly 1302 shifts
   SCAN chain 7: 128 bits out after exactly 1302 shifts
   SCAN PASS: 9 chains shifted
   XCHECK PASS: control outputs known for 64 core cycles after both resets

``eco-check-layout`` holds the revision's routed DEF to the floorplan, pin and
chain items of the base, compares the place and orientation of every memory
with the base's routed DEF (``memory_frozen``), and measures the clock tree
and the cell count. The scan shift compares the chains with the lengths that
the patch writes into ``build/eco/patch/report.txt``.

Targets of the revision
-----------------------

The revision may add or move at most 300 cells of the routed base. The
sign-off holds this as a goal on its ``frozen`` figures,
``eco_cells_touched = cells_added + cells_moved`` with ``max = 300``
(``signoff/ptk_eco.toml``). The memories stay where the base has them, which
``memory_frozen`` holds.

.. list-table::
   :header-rows: 1

   * - figure (``frozen``, run of cdc009d)
     - value
   * - cells added
     - 141
   * - cells moved
     - 8
   * - ``eco_cells_touched``, goal at most 300
     - 149
   * - cells removed
     - 18
   * - cells resized
     - 0
   * - nets rerouted
     - 401

Whole sign-off of the revision
------------------------------

``make signoff`` from a clean checkout of commit cdc009d built the revision's
layout after the base's, ran its own checks and then ``signoff run
signoff/ptk_eco.toml -j 8 --record`` (37 minutes for that step):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 305 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... setup_slack_ns=0.52974 hold_slack_ns=0.060356 ... eco_cells_touched=149
   SIGNOFF PASS ptk_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first layout (658f77e)
     - chains balanced (cdc009d)
   * - setup slack func, slow / typ / fast (ns)
     - +0.530 / +1.887 / +2.253
     - +0.530 / +1.887 / +2.252
   * - hold slack func, slow / typ / fast (ns)
     - +0.249 / +0.141 / +0.060
     - +0.249 / +0.140 / +0.060
   * - setup slack shift, slow (ns)
     - +2.143
     - +2.125
   * - cells added, removed, resized, moved
     - 141, 18, 0, 4
     - 141, 18, 0, 8
   * - nets rerouted (``frozen``)
     - 355
     - 401
   * - longest core chain, shortest (flops)
     - 1,305, 1,300
     - 1,302, 1,301
   * - flops
     - 10,498
     - 10,498
   * - power on the workload (mW)
     - 45.11
     - 45.11
   * - static IR drop
     - 0.072%
     - 0.072%
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - bench, twelve runs (s)
     -
     - 30.0

The check lines are in ``runs/eco_signoff_verdicts.txt`` and the recorded
figures under ``ptk_eco`` in ``runs/signoff.csv``. No row of
``signoff/pending`` is left for either level.

Association loop under OCV
--------------------------

The worst association loop path of the base and of the revision, from the
slow-corner ``func`` setup reports of their whole sign-off runs
(``build/signoff/ptk`` and ``build/signoff/ptk_eco`` of the ``make signoff``
run from a clean checkout of commit cdc009d, named in the column headings), is
below. The figures equal those of the earlier runs of bdd4a1a and 658f77e. The table is generated by
``scripts/loop_clock_paths.py`` (``make loop-tables``), and the clocking page
explains how the credit is read.

.. table made by make loop-tables from scripts/loop_clock_paths.py
.. list-table::
   :header-rows: 1

   * - figure
     - build/signoff/ptk (cdc009d)
     - build/signoff/ptk_eco (cdc009d)
   * - worst loop path
     - ``u_tracker.valid[7]`` to ``u_tracker.claimed[19]``
     - ``u_tracker.claimed[0]`` to ``u_tracker.valid[21]``
   * - bound, ``set_max_delay`` (ns)
     - 4.250
     - 4.250
   * - launch clock latency, late (ns)
     - 1.731
     - 1.704
   * - capture clock latency, early (ns)
     - 1.542
     - 1.564
   * - last clock tree cell common to both
     - ``clkbuf_3_5__f_clk_core`` (sg13g2_buf_16)
     - ``clkbuf_3_5__f_clk_core`` (sg13g2_buf_16)
   * - common path to it, late / early (ns)
     - 0.842 / 0.762
     - 0.842 / 0.762
   * - clock reconvergence pessimism, credited (ns)
     - 0.080
     - 0.080
   * - data arrival, launch latency included (ns)
     - 4.548
     - 4.747
   * - data path from the clock pin (ns)
     - 2.817
     - 3.043
   * - setup uncertainty, library setup time (ns)
     - 0.250, 0.350
     - 0.250, 0.367
   * - data required (ns)
     - 5.272
     - 5.277
   * - slack with the credit (ns)
     - +0.724
     - +0.530
   * - slack without the credit (ns)
     - +0.644
     - +0.449

The revision's worst loop path, from ``claimed[0]`` under
``clkbuf_leaf_130_clk_core`` to ``valid[21]`` under ``clkbuf_leaf_190_clk_core``,
crosses the split of the frozen tree below ``clkbuf_3_5__f_clk_core`` as the
base's does, so its credit is the same 0.080 ns. All five loop paths of the
revision's report have that common cell. Of the 0.194 ns of slack lost, the
data path through the rewiring gate ``eco_cell_6`` takes 0.226 ns and the
setup time 0.017 ns, while the clock latencies of this register pair give back
0.049 ns.
