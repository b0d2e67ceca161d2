Reference model
===============

The reference model (``model/ptk_model.py``) computes the records that the
block emits for a given register setting, ``NUM_SLOTS`` and pixel stream. It is
written from :doc:`specification`, :doc:`interface` and the blob list entry in
:doc:`microarchitecture`, and it is the golden model of the testbench. It is
plain Python 3.11 with the standard library only.

The model works frame by frame and has no notion of cycles. It collects the
beats of a frame as the pixel input does, and at the end of the frame (pixel
(127, 127), or an early start of frame) it runs registration, background,
labeling, association and the sweep in that order, with the state that each
unit keeps between frames: the offset, the background levels, the slots, the
track counter and the learning count.

Use
---

.. list-table::
   :header-rows: 1

   * - item
     - form
   * - settings
     - ``Settings`` with the register fields, or ``Settings.from_writes`` on a
       list of (byte address, data) writes of ``CTRL``, ``DETECT``, ``WINDOW``
       and ``RANGE``
   * - stream
     - a list of ``Beat`` (``data``, ``user``, ``last``, ``idle``) in the order
       offered; ``idle`` is carried for the case files and does not change the
       result
   * - result
     - ``run_model(settings, num_slots, beats)`` returns the model, whose
       ``records`` hold every record in order with its ``m_axis_tlast``
   * - debug
     - ``model.frames`` holds for each frame the offset used, the foreground
       mask, the blob list, the slots after association and its records;
       ``dump_frames`` writes them as text

The case generator (``tests/gen_cases.py``) builds the scenes, runs the model
and writes the case files described in ``tests/cases/README.rst``.

Rules where the specification is open
-------------------------------------

The specification leaves the points below open. The model follows the rule
in the second column, and the RTL must do the same.

.. list-table::
   :header-rows: 1

   * - point
     - rule in the model
   * - line check on filler beats
     - Filler beats never set the line error flag. The check applies only to
       beats that were received. The early start of frame beat is checked as
       pixel (0, 0) of the new frame.
   * - flags of an aborted frame
     - The summary of an aborted frame carries the stray and line error flags
       of its received beats, and the overflow flag when the labeler ran out of
       labels on its real pixels. Slots full is 0, and the track count is the
       number of valid slots, which the frame does not change.
   * - learning and aborted frames
     - A frame is a learning frame when fewer than ``CTRL.learn_frames``
       complete frames have ended since enable. An aborted frame is treated as
       learning or not by that rule, and it does not advance the count.
   * - dropped runs
     - A run is a horizontal sequence of foreground pixels. When its first
       pixel needs a new label after label 255, every pixel of the run stays at
       label 0 and the run joins nothing, even where a later pixel of it
       touches a labeled pixel above. Step 1 of the labeler's procedure is read
       with this in mind, so a pixel that follows an unlabeled pixel of a
       dropped run does not start a new run.
   * - blob count
     - The summary's blob count is the number of roots with an area of at least
       ``DETECT.min_area``, including blobs dropped because every slot was
       taken.
   * - absorbed entries
     - Only the absorbed bit of an absorbed entry is defined. Its box and area
       are never read, so they are not modelled.
   * - stray beats at the end
     - Stray beats after the last frame of a stream belong to no frame and are
       not reported. Every case ends with a complete frame.
   * - closed tracks
     - A closed track reports its last position and velocity, its age plus one
       and area 0, and its miss count is not changed.

Normal operation follows the specification directly. The points below are
stated there and listed only because they decide many records.

- Frame k + 1 is mapped with the offset from frame k. An aborted frame keeps
  the offset that it was mapped with for the next frame.
- The meniscus row is searched from ``max(WINDOW.row_lo, 1)`` to
  ``WINDOW.row_hi``. Ties of the meniscus and wall searches go to the lower
  index.
- A background step is ceil(\|d\| / 16) toward the pixel, and the level is at
  least 1 afterwards. A level of 0 is learned as ``max(p, 1)`` in any frame.
- Labels of the row above are read as their current roots. A join keeps the
  lower root, so the root of a blob is its lowest label, which is also the
  label of its first pixel in raster order.
- Velocities keep their full 9-bit value in the slot and are saturated to
  -64 to 63 only in the record. Age saturates at 31 and misses at 15.

What is not modelled
--------------------

The model has no cycles, so ``s_axis_tready``, stalls, latencies and the
output order across back-pressure are left to the testbench, which only
compares the sequence of records. The history, the AHB bridge and the status
registers (``STATUS``, ``ERRORS``, ``HISTORY``) are not modelled. The frame
results hold the offset and the meniscus and wall columns, from which the case
generator writes the expected ``WALLS`` and ``OFFSET`` (``status.hex``). A
restart by a second enable and a core reset in mid-stream are not modelled; the
testbench replays a case from its start after either.

Checks
------

``python3 -m pytest tests/test_model.py`` runs hand-worked cases against the
model:

.. list-table::
   :header-rows: 1

   * - test
     - expected result
   * - chained unions
     - the 27-pixel blob of chained joins in one row has area 27, box rows 40
       to 45 and columns 51 to 60, and four labels
   * - three bars
     - three bars joined by one run and continued below form one root of 21
       pixels
   * - label overflow
     - 255 labels, then the overflow flag, and no run past label 255 is counted
   * - missed frame
     - a particle moving 8 half pixels a frame and missed once coasts to its
       predicted position and is matched again with velocity 8
   * - closing
     - with ``max_misses`` 2 a lost track coasts twice and is closed in the
       third frame
   * - crossing tracks
     - track A moving +16 half pixels a frame past still track B keeps its
       identity in every frame
   * - registration
     - a frame whose vial moved is mapped with the previous frame's offset and
       shows foreground, and the next frame is mapped with the new offset
   * - aborted frame
     - an early start of frame above the meniscus keeps the offset and the
       tracks, and emits only a summary with the abort flag and no line error
   * - aborted frame during learning
     - an aborted frame does not count as a learning frame
   * - flags
     - stray beats before a frame and ``tlast`` on a wrong column set their
       flags on the right frames
   * - background step
     - differences of 17, -42, 0 and -99 from level 100 give 102, 99, 99 and
       92, and level 1 does not fall to 0
   * - equal distances
     - a blob at equal distance from two tracks goes to the lower slot
   * - flood fill
     - on a random mask the roots equal the 8-connected components found by a
       flood fill, in raster order of their first pixel
   * - committed cases
     - the files in ``tests/cases`` equal the generator's output for the
       ``NUM_SLOTS`` they were written with

The tests were seen to fail on nine altered copies of the model: a join that
keeps the higher root, a background step rounded toward zero, an aborted frame
that changes the offset, a labeler that ignores the upper right neighbour, a
coasting track that keeps its position, ties given to the higher slot, an
aborted frame that reports a line error, a threshold test with greater or
equal, and aborted frames counted as learning frames. Each altered copy failed
at least one test.

Wall-margin revision
--------------------

The model also follows the rule of :doc:`eco`. ``Settings.wall_margin`` is
``CTRL[15:12]`` and is carried by ``register_writes`` and ``from_writes``. Its
default of 0 leaves every record of the base design unchanged, so the case
files of the base bench are the same with and without the revision.

The margin can change between frames, so ``run_model`` also takes a list
``margins`` with one margin for each frame started. Without the list every
frame takes ``Settings.wall_margin``. Each associated frame records its margin,
its wall columns in reference coordinates and, for every blob that is
associated, the outcome (matched, opened, near a wall, or dropped with every
slot taken) with the slot. ``dump_frames`` writes them.

.. list-table::
   :header-rows: 1

   * - point
     - rule in the model
   * - wall columns
     - Those of the frame being associated, as ``WALLS`` reports them after
       the frame: the raw columns of the frame's own registration less the
       column offset applied to the frame, clamped to 0 to 127. A frame in
       which the vial moved is therefore judged against its moved walls.
   * - near a wall
     - m is not 0, and ``cmin <= w + m`` and ``cmax + m >= w`` for the left
       or the right wall column w. Both edges of each band belong to it.
   * - order of the tests
     - The near-wall test comes after the candidate search and before the
       search for a free slot. A blob near a wall with a candidate matches it.
       Without one it opens nothing and sets no slots-full flag, even when
       every slot is taken.
   * - counts
     - A blob refused near a wall is still counted in the summary's blob
       count, as any root of at least ``DETECT.min_area``. It adds nothing to
       the opened count.
   * - margin of a frame
     - One margin holds for the whole association of a frame. The model has
       no cycles, so a margin written during an association is not modelled.

The hand-worked tests below were added for the revision.

.. list-table::
   :header-rows: 1

   * - test
     - expected result
   * - band edges
     - with walls 20 and 108 and margin 3, boxes starting at columns 23 and
       111 or ending at 17 and 105 are near, each one column further out is
       not; a box across a wall is near at margin 1; margin 15 reaches
       column 5; margin 0 is never near, even on a wall column
   * - near a wall without a candidate
     - with both slots of two taken, a blob at columns 26 to 28 and margin 8
       opens nothing and sets no slots-full flag; at margin 0, or three
       columns further in at margin 8, it sets the flag; with free slots it
       is skipped and the next blob takes the lowest slot
   * - near a wall with a candidate
     - at margin 15 a blob on the left wall matches the track 4 half pixels
       away
   * - margin 0 is the base design
     - three frames with reflections and a moved vial give the same records
       with a margin of 0 for every frame as with no margin at all; the
       moved walls show as four blobs that open tracks; the margin round-trips
       through the ``CTRL`` write
   * - walls of the frame
     - the vial moves one column in frame 2, whose walls are 21 and 109 before
       the offset follows in frame 3; at margin 8 a blob starting at column
       29 is near in frame 2 (it would not be against walls 20 and 108), and
       the four wall edges are refused too
   * - into the band
     - a track opened at column 40 moves 5 columns a frame to column 15 and
       is matched in every frame, in frames 4 and 5 with its box inside the
       band at margin 8, while a new blob in the band of frame 4 is counted
       and refused

These tests were seen to fail on eight altered copies of the model: a margin
of 0 taken as a band of 0 columns, either band edge left out (strict
comparisons), the right wall ignored, a refused blob that sets the slots-full
flag, the raw walls used without the frame's offset, a near blob refused even
with a candidate, and the per-frame margins ignored. Each altered copy failed
at least one of the tests above.
