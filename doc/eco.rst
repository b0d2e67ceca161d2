Wall-margin revision
====================

Glass reflections at the vial walls read as particles. In the wall-margin
revision a blob whose box lies within a programmable margin of either wall
column may no longer open a new track. It can still match an existing track.
The base revision ships without the rule, and both revisions are delivered in
the same outline.

Function
--------

``CTRL[15:12]`` becomes ``wall_margin`` (read and write, reset 0), a margin m of
0 to 15 pixels. The wall columns are those of the frame being associated
(``wl`` and ``wr`` of the frame's own registration, in reference coordinates,
as reported in WALLS).

A blob with box columns ``cmin..cmax`` is near a wall when m is not 0 and its
columns reach into the band of m columns on either side of a wall column:

- ``cmin <= wl + m`` and ``cmax + m >= wl``, or
- ``cmin <= wr + m`` and ``cmax + m >= wr``.

In the association, a blob that is near a wall and has no candidate opens no
slot, and does not set the slots-full flag, whether a slot is free or not. It
is still counted in the summary's blob count. Everything else is unchanged.
The margin is read blob by blob in A2, so it should be written between a
frame's summary and the end of the next frame. With m = 0 the revision behaves
exactly as the base design, cycle for cycle.

Implementation
--------------

The change is one term of the allocation condition inside the association
loop. The near-wall flag is computed in A2 from the box and the frame's wall
columns, and is registered with the blob, so the loop gains one AND input. The
base design carries the wall columns through the labeler's handoff into the
tracker and holds the blob box in its A2 registers, although it reads neither.
Its synthesis keeps those registers (``tools/synth.tcl``), so that the revision
adds no flops for them. The margin takes the four
reserved bits of CTRL, behind the CTRL clock gate. The revision adds five flops
(four margin bits and the flag). The near-wall comparison maps to about 110
gates, against the plan's estimate of 60. The clock tree's leaves under the
control registers' gate and one leaf among the A2 registers were capped at six
sinks in the base layout so that these flops join existing leaves under the
fanout limit of 8. The margin bits join the control registers' leaves. The
flag is clocked behind the A2 registers' gate (``u_blob_gate``), as its
neighbours are, so it joins a leaf of that gate that had room (seven sinks,
eight after) rather than the capped leaf beside ``u_tracker.blob_assoc``.

The RTL and testbench changes are patches in ``eco/``, which ``make`` applies to
a copy of the frozen design. The base RTL, scripts and database stay as they
are, so ``make`` still rebuilds the base revision.

Layout
------

This section describes the all-layer revision: the released grade's up to
release 1.2, and the 133.3 MHz grade's. From release 1.3 the released grade's
revision is the metal-only one of the section after it.

The revision is a scripted change of the routed base database, not a new
layout (``make eco-gds``; ``runs/eco.rst``). The revision's RTL is synthesized,
the registers whose next state differs are found, their fan-in cones are
copied into a copy of the base database, dead gates are swept, the new flops
are swapped to scan flops, hung on a clock leaf of their own gate and
stitched into the shortest core chains, one to a chain, so that the eight core
chains stay within one flop of each other. The new cells are legalized with
the base cells locked, except plain logic cells near a new cell, which may move
aside (8 moved in the run of commit cdc009d, ``runs/eco.rst``), and the touched
nets are routed again. Memories, the clock
tree, the pins and the outline are those of the base, and
``signoff/ptk_eco.toml`` holds them in its ``[frozen]`` table. At most 300
cells may be added or moved, which the sign-off holds as a goal, and the
memories' places and orientations are compared with the base's by ``make
eco-check-layout``.

The 133.3 MHz grade's revision (``ptk_133_eco``, in ``build/eco_133``) is made
by the same scripted change on that grade's routed database, and
``signoff/ptk_133_eco.toml`` holds it to the same frozen items, with the
grade's limits. Its loop keeps the bound of half the period, 3.75 ns
(:doc:`clocking`). Two settings of that grade change how the patch is laid
in, while the released grade's revision keeps the script's defaults. Each new
cell starts at the median of the nets that it joins, each net counted once at
the centre of its other pins, rather than at the mean of the pins, which drew
a gate of the loop 385 um toward the wall-margin registers. Each base net that
the patch loads and whose setup slack is under 0.3 ns feeds the new loads
through a ``sg13g2_buf_1`` of its own, so that the paths from the labeler to
the tracker keep their time (``runs/grade_revision.rst``). In the sixth whole
sign-off run seven nets took such a buffer, 154 cells were added and 12
moved, and the revision kept +0.160 ns of setup and +0.189 ns on its loop.

Metal-only revision of the released grade
-----------------------------------------

From release 1.3 the released grade's base ``ptk`` carries spare cells
(:doc:`floorplan`, Spare cells), and its revision ``ptk_eco`` is made again
as a change of metal and via layers alone: no cell is added, removed, moved or
resized, fill included, and only the wiring of Metal1 to Metal5 and Via1 to
Via4 changes. If the wall-margin rule is accepted after the base masks are
made, the revision is built on those masks. The 133.3 MHz grade keeps its
all-layer revision of release 1.2 above.

The revision is a scripted change of the routed base (``make eco-gds``,
``flow/eco/eco_metal.tcl``):

1. The patched RTL is synthesized as before, and synthesized once more onto
   the spare types alone (``build/eco/synth_spares.v``), so that every gate of
   the patch is one of the types that the groups hold.
2. ``scripts/eco_patch.py --spares`` finds the registers whose next state
   differs from the base's, takes their changed fan-in cones from the
   spare-mapped netlist and assigns each gate to a free spare of its type:
   the loop's gates first, to the loop spares beside the new-track
   condition's driver; then the near-wall comparison, within as few groups as
   possible and starting from the tap cluster beside the A2 registers; then
   the read word. Each gate starts from the mean place of the pins that it
   joins, and the cost of a choice is the latest arrival at its inputs, read
   from the base's own extracted timing (``flow/eco/base_slack.tcl``), plus
   the wire to the spare. A base net whose slack is under 1.5 ns feeds
   distant new loads through a spare buffer of its own, so that its base
   paths keep their time.
3. The margin bits and the near-wall flag take spare flops near the A2
   registers. Each stays on its own ungated ``clk_core`` leaf, where the base
   put it, and takes its register's enable through a spare MUX2 that holds
   the flop's output, in place of the RTL's clock gate. The equivalence check
   proves the revision's netlist against its RTL with those enables. No clock
   pin moves, so the clock tree is the base's, and the sign-off's
   ``[frozen]`` table holds it with no exception.
4. The edits are connections alone (``flow/eco/spare_edits.tcl`` and the
   patch's ``edits.tcl``): a spare's tied inputs are freed and joined to the
   patch's nets, its output joined to its load. The touched nets lose their
   wires and are routed again. Antennas are met by the router's layer choice,
   with the groups' spare diodes in reserve, and hold by spare buffers only.
   The script ends by comparing every cell's master, place and orientation
   with the base's and stops on any difference.

``signoff/ptk_eco.toml``'s ``[frozen]`` table keeps the base layers, the pins
and their order, the outline and the clock tree. Since a metal-only revision
adds and moves no cell, the sign-off's goal of at most 300 cells always holds
there. The project's own check ``make eco-spare-check``
(``scripts/eco_spares_check.py``) therefore counts the spares used plus the
base cells rewired against 300, and fails when fewer than half of the spares
of any type are left free, overall or in the tracker region. It is seen to
fail on a revision that takes 60% of the tracker region's NAND2 spares, and on
one of 30 spares and 280 rewired cells. ``scripts/eco_layers.py`` compares the
revision's routed DEF with the base's layer by layer and lists the layers
that differ: the masks that the revision needs.

The spare-mapped patch, as assigned at commit 9356558 (layout flow in
``build/eco``):

.. list-table::
   :header-rows: 1

   * - part
     - spares
   * - near-wall comparison
     - 126: AOI21 29, NOR2 27, NAND2 25, OAI21 24, INV 10, XNOR2 6,
       NAND2B 3, XOR2 2
   * - read word of the margin bits
     - 35: AOI21 10, INV 8, OAI21 8, NAND2 3, NOR2B 3, NOR2 2, BUF 1
   * - association loop
     - 2 NAND2B (loop spares)
   * - enables of the new flops
     - 5 MUX2
   * - new flops
     - 5 spare flops
   * - other
     - 1 INV, 3 BUF feeding distant loads of base nets
   * - total
     - 177 spares and 7 base cells rewired (184, at most 300), 339 nets
       routed again

Spares used and left, by type, from ``make eco-spare-check`` on that run:

.. list-table::
   :header-rows: 1

   * - type
     - used
     - free
     - of
     - used in the tracker region
     - free there
     - of
   * - INV
     - 19
     - 155
     - 174
     - 3
     - 63
     - 66
   * - BUF
     - 4
     - 80
     - 84
     - 2
     - 31
     - 33
   * - NAND2
     - 28
     - 115
     - 143
     - 0
     - 66
     - 66
   * - NOR2
     - 29
     - 116
     - 145
     - 0
     - 66
     - 66
   * - AOI21
     - 39
     - 141
     - 180
     - 4
     - 95
     - 99
   * - OAI21
     - 32
     - 109
     - 141
     - 4
     - 65
     - 69
   * - XOR2
     - 2
     - 36
     - 38
     - 0
     - 12
     - 12
   * - XNOR2
     - 6
     - 59
     - 65
     - 0
     - 33
     - 33
   * - MUX2
     - 5
     - 75
     - 80
     - 5
     - 31
     - 36
   * - NAND2B
     - 5
     - 35
     - 40
     - 2
     - 11
     - 13
   * - NOR2B
     - 3
     - 36
     - 39
     - 1
     - 14
     - 15
   * - flop
     - 5
     - 52
     - 57
     - 4
     - 29
     - 33
   * - diode
     - 0
     - 35
     - 35
     - 0
     - 11
     - 11
   * - total
     - 177
     - 1,044
     - 1,221
     - 25
     - 527
     - 552

The tap cluster beside the A2 registers stands outside the tracker region's
grid, so the comparison's gates, which it holds, count as used outside the
region. No spare diode and no hold buffer was needed.

Masks: ``scripts/eco_layers.py`` finds wiring changed on Metal1 (343 nets),
Via1 (342), Metal2 (352), Via2 (339), Metal3 (342), Via3 (225), Metal4 (225),
Via4 (143) and Metal5 (143), and no other layer. The revision therefore needs
new masks for Metal1 to Metal5 and Via1 to Via4, and takes every other mask
from the base.

Loop spares
~~~~~~~~~~~

The patch gates two nets of the association loop with the near-wall flag,
because synthesis builds the new-track condition twice: once into the D
inputs of ``valid`` and ``claimed`` and once into the load registers
(``load_slot``, ``load_new``, ``slots_full``). The loop spares are placed
beside the drivers of these nets as first placed, and the nets are found on
each netlist by function (:doc:`flow`, Levels). Timing-driven placement moves
the drivers afterwards, and on the routed base the patch can gate another net
of the same condition. The trial assignment (``make spare-trial``) therefore
checks two figures of the base:

- the estimated setup slack of the loop after the patch must be at least
  0.3 ns (``spare_trial_loop_floor``), because the wall-margin term cost the
  loop 0.21 ns in the all-layer revision of 1.2, and a loop that misses cannot
  be mended on the base's masks;
- each loop spare group must stand within 20 um (``spare_loop_distance``) of
  the driver of the loop net that the patch gates on it, or of the nearest
  such driver if it takes none, at about 2.9 ps of loop delay per micrometre.

Release 1.3's base was rebuilt at commit df99679 with the loop nets that its
settings named (``_030108_``, ``_010710_``), and its placed and routed DEFs
equal the released ones byte for byte. The trial fails it, because the
group that takes ``_030108_`` stands 85.1 um from its driver ``_065687_``.
Each group stood 1.4 um from its driver after the first global placement,
and each loop gate takes the nearest free NAND2B, whichever group holds it.
With the nets that the lookup finds, the base of commit df99679 passes
(``make LEVEL=ptk route spare-trial``, ``THREADS=4``).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 base, rebuilt
     - base at df99679
   * - loop nets beside whose drivers the groups stand
     - ``_010710_``, ``_030108_``
     - ``_009681_``, ``_030108_``
   * - loop nets that the trial gates
     - ``_010711_``, ``_030108_``
     - ``_009680_``, ``_030108_``
   * - group that takes the ``state`` net, from its driver (um)
     - 6.9
     - 11.7
   * - group that takes the ``load`` net, from its driver (um)
     - 85.1 (fails)
     - 15.4
   * - loop slack in the trial, floor 0.3 ns (ns)
     - +0.902
     - +0.640

The record of these runs, with the revision and the sign-off slack of the new
base, is ``runs/loop_spares.rst``.

Both revisions of the released grade side by side: the all-layer revision of
release 1.2 on the base without spares (whole run of cdc009d,
``runs/eco.rst``), and the metal-only revision of release 1.3 on the spare
base (seventh whole run, clean clone of 5bc835b, ``runs/signoff.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - all-layer revision, 1.2
     - metal-only revision, 1.3
   * - cells added / moved / removed / resized (sign-off ``frozen``)
     - 141 / 8 / 18 / 0
     - 0 / 0 / 0 / 0
   * - spares used, base cells rewired (``make eco-spare-check``)
     - none in the base
     - 177, 7 (184 of 300)
   * - nets routed again (sign-off ``frozen``)
     - 401
     - 356
   * - masks that differ from the base
     - all
     - Metal1 to Metal5, Via1 to Via4
   * - ``[frozen]`` items
     - base layers not held; pins, pin order, outline, clock tree
     - base layers, pins, pin order, outline, clock tree, no exception
   * - setup slack ``func``, slow corner (ns)
     - +0.530 (base +0.724)
     - +0.798 (base +0.822)
   * - hold slack ``func``, fast corner (ns)
     - +0.060
     - +0.050
   * - association loop against 4.25 ns (ns)
     - +0.515 (flow's extraction)
     - +0.818 (``make path-classes`` on the sign-off run)
   * - near-wall comparison into the flag's flop (ns)
     - not recorded
     - +3.06 (the revision's layout flow)
   * - ``shift`` setup, slow corner (ns)
     - +2.125
     - +1.817
   * - power on the workload (mW)
     - 45.11
     - 43.70

The metal-only revision loses 0.024 ns of setup against its base, where the
all-layer revision lost 0.194 ns. Its loop gates are the two loop spares, one
6.9 um from the driver of the net that it gates and the other 85.1 um (Loop
spares, above), and the comparison runs through the tap cluster beside the A2
registers. Sign-off counts 356 nets routed again, against the 339 that the
patch touched; the other 17 are nets whose wires changed although the patch
did not touch them, which was not traced further.

The revision of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 left two figures of its metal-only revision untraced: its worst
setup path, from the labeler's blob list into the tracker's ``pre``
registers, lost 0.024 ns against the base with no spare on it, and 17 nets
that the patch did not touch were routed again. Both were looked for again in
the revision of release 1.4, on the ninth whole run (clean clone of c963c70),
with ``scripts/eco_compare.py`` (``make eco-compare``) on the routed DEFs and
the sign-off parasitics and setup reports of ``ptk`` and ``ptk_eco``.

Nets routed again. The patch touches 352 nets (177 new, 175 of the base), and
363 nets differ between the two DEFs. Of the other 11:

- 5 stand beside a touched net's new wire, within one track on the same layer
  (``_06939_``, ``_31627_``, ``net12242``, ``spare_t16_tie_4_lo``,
  ``u_tracker.blob_cmin[4]``): the detailed router moved them aside;
- 4 have ends moved by under 2 um, 3.4 to 19 um from a touched net's new wire
  on another layer (``net15754``, ``_31931_``, ``net1977`` beside the wire of
  the tap cluster's flop ``spare_t21_flop_0``, ``net475`` beside
  ``eco_net_26``). The router's first pass over the touched nets left 199
  violations (128 Metal2 shorts, 40 Metal2 spacing), which its next pass
  cleared by routing the nets around them again; the script's test of one
  track on the same layer does not reach them, and it lists them as
  unexplained;
- 2 lie 239 and 795 um from any changed wire (``_04459_``, ``net10735``),
  each with ends moved by one track (0.42 um) on Metal1 and Metal2 and no
  change of length. In the same run the global router reported an overflow of 14 after
  the incremental route and routed the nets around that congestion again
  (``GRT-0752``), and the antenna repair put a jumper on one net
  (``GRT-0302``); either may have moved them, and which was not traced net by
  net.

Because it finds no cause for the last six, ``make eco-compare`` fails on the
revision of release 1.4. The router's log names the first-pass violations by
layer but not by place, so the script cannot tie a net to them.

Setup. The revision's worst setup path runs again from the labeler's
``read_select_2`` into the tracker's ``pre`` registers, now at +0.629 ns
(``pre[20]``) against the base's worst of +0.671 ns (the loop), and the class
``labeler_to_tracker`` falls from +0.872 to +0.629 ns (``make path-classes``
on both sign-off runs). The same path, timed through the same cells on the
base's sign-off parasitics, has +0.916 ns. All of the 0.286 ns lies on three
stages: the net ``_03000_``, which ``sg13g2_a22oi_1`` ``_36961_`` drives,
gains the spare ``spare_tap_buf_2`` as a load (fanout 1 to 2, 6.6 to 27.0 fF,
slew 0.146 to 0.392 ns, +0.199 ns), and the slower edge costs the next two
cells +0.060 and +0.019 ns. The patch isolates the three new loads of
``_03000_``, 65 um from its driver, behind a spare buffer, since the net's base
slack is under the patch's isolation bound of 1.5 ns; the nearest free buffer
stands in the tap cluster at (1444.3, 1005.5) um, 114 um from the driver at
(1371.4, 963.9) um, so the weak driver now carries that wire instead. No spare
stands on the path itself, but one hangs on it. Release 1.3's build was not
traced again, so its loss of 0.024 ns is not put on this mechanism here.
The isolation choice does not weigh the wire to the buffer against the wire
to the loads; that stays open.
