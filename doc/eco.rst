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
