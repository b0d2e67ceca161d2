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
(four margin bits and the flag) and about 60 gates. The clock tree's leaves
under the control registers' gate and one leaf among the A2 registers were
capped at six sinks in the base layout so that these flops join existing
leaves under the fanout limit of 8.

The RTL and testbench changes are patches in ``eco/``, which ``make`` applies to
a copy of the frozen design. The base RTL, scripts and database stay as they
are, so ``make`` still rebuilds the base revision.
