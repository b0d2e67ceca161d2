Timaru-PTK specification
========================

Timaru-PTK tracks particles in a 128 x 128 window of a vial's liquid column
after spin-stop. It accepts one 8-bit pixel per ``clk_core`` cycle over
AXI4-Stream, registers each frame to the vial's meniscus and walls, subtracts a
recursive background, labels the foreground blobs, associates the blobs with up
to ``NUM_SLOTS`` tracks and emits one 64-bit record per track and frame, followed
by a frame summary, on a second AXI4-Stream. Recent records can be read back
over AHB-Lite. The block is hardened once, flat, in IHP SG13G2 and placed twice
on the chip.

Ports, registers, record formats and the behaviour at each reset are given in
:doc:`interface`. Floorplan and clocking are in :doc:`floorplan` and
:doc:`clocking`.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - frame
     - 128 rows of 128 pixels, 8 bits each, 16,384 pixels
   * - frame period at full rate
     - 16,384 ``clk_core`` cycles (139.3 us at 117.6 MHz, 122.9 us at
       133.3 MHz)
   * - provisional labels per frame
     - 1 to 255
   * - blob list entries
     - 256 (entry 0 unused)
   * - track slots
     - ``NUM_SLOTS`` = 24 (the RTL takes 24 to 36), set from the first synthesis
   * - history
     - 256 records of 64 bits
   * - background
     - 16,384 levels of 8 bits in four banks of 512 words of 64 bits

Speed grades
------------

The block is built in two speed grades from the same RTL at ``NUM_SLOTS`` =
24, in the same outline and with the same pins and supply pins. They differ
only in the period of ``clk_core``. The function is the same, and every
figure of this specification that is counted in ``clk_core`` cycles holds for
both grades.

.. list-table::
   :header-rows: 1

   * - grade
     - levels, base and wall-margin revision
     - ``clk_core``
   * - released
     - ``ptk``, ``ptk_eco``
     - 8.5 ns (117.6 MHz)
   * - 133.3 MHz
     - ``ptk_133``, ``ptk_133_eco``
     - 7.5 ns (133.3 MHz)

``clk_fabric`` runs at 16.666 ns (60 MHz) in both grades.

Planned size
------------

The block is planned at 43,100 standard cells without buffers and ties at
``NUM_SLOTS`` = 24, held within 10% (38,790 to 47,410 cells) by the cell count
check of the routed layout (``make check-layout``). The figure is derived by
unit from the synthesis at 24 slots (``runs/synthesis.rst``).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - what sets the count
   * - labeler
     - 17,814
     - root replacement over the line buffer, 3,533 flops
   * - tracker
     - 16,766
     - 24 slots at about 955 cells a slot, the association pipeline and the
       update sweep
   * - registration
     - 5,647
     - the column profile of 128 sums, about 2,200 flops
   * - background, history, output, registers, pixel input, bridge, top
     - 5,789
     - four-bank write buffers, the history port and the register file
   * - total by unit
     - 46,016
     - buffers and ties included
   * - flat netlist without buffers and ties
     - 43,137
     - 2,882 buffers and 2 ties taken out of 46,021 cells

The first estimate of 31,000 cells was made before the units were designed.
Nothing was added to or removed from the design to move the count, and
``NUM_SLOTS`` stays at 24, the lowest setting of the RTL and the one nearest
that estimate. The sign-off ceiling of 62,000 cells is unchanged.

Since the third whole sign-off run (commit bdd4a1a) synthesis keeps 70
registers of the tracker for the wall-margin revision. The cell count check
gives 43,087 cells for the base and 42,919 for the revision in the release run
(commit 6f62f7d, ``runs/release.rst``), both within the 10%. The 133.3 MHz
grade, synthesized at 7.5 ns, gives 43,443 cells for the base and 43,765 for
the revision in the sixth whole sign-off run (commit 737f744,
``runs/signoff.rst``).

Coordinates
-----------

A pixel of the incoming (raw) frame is addressed by row ``r`` and column ``c``,
both 0 to 127, in the order in which the pixels arrive (row by row, column 0
first). Each frame k is applied an integer offset (dr, dc), and raw pixel
(r, c) maps to the reference pixel (r - dr, c - dc). A reference pixel outside
0 to 127 in either coordinate is outside the window: that pixel is neither
learned nor flagged as foreground. Blob boxes, centroids, track positions and
the reported meniscus and wall positions are in reference coordinates.

Track positions are kept in half pixels, so that the centre of a box is an
integer. The centroid of a blob with box rows ``rmin..rmax`` and columns
``cmin..cmax`` is ``cx = cmin + cmax`` and ``cy = rmin + rmax`` (0 to 254).

Frame acceptance
----------------

A beat is transferred when ``s_axis_tvalid`` and ``s_axis_tready`` are both
high. The beat that carries ``s_axis_tuser`` is pixel (0, 0) of a new frame.
The pixel input counts rows and columns itself, so the position of every pixel
follows from the number of beats since the start of frame.

``s_axis_tlast`` is expected on column 127 of every row. A beat with
``s_axis_tlast`` high on another column, or without it on column 127, sets the
line error flag of that frame. The position still follows the count. Filler
beats (below) are never checked.

Beats that arrive outside a frame (after enable and before the first start of
frame, or after pixel (127, 127) and before the next start of frame) are
accepted and discarded, and set the stray flag of the next frame.

A start of frame that arrives before pixel (127, 127) of the current frame
aborts the current frame. The early beat is not accepted: ``s_axis_tready``
falls, and the pixel input completes the aborted frame with filler beats, one
a cycle, up to position (127, 127). A filler beat is outside the window for
every unit, so it is neither learned nor flagged, and it adds nothing to a
profile. The held beat is then accepted as pixel (0, 0) of the next frame, and its
``s_axis_tlast`` is checked as for that position. An aborted frame changes no
track and no offset, and emits only its frame summary with the abort flag set.
That summary also carries the stray and line error flags of the frame and the
overflow flag if its real pixels used up the labels. Its real pixels are
learned by the background as in any frame, and its frame number is used.

``s_axis_tready`` is low while ``rst_core_n`` or the core reset synchroniser
holds the core in reset, while ``CTRL.enable`` is 0, while the background banks
are cleared after enable, while filler beats complete an aborted frame, while
the labeler's run queue is too full to take the runs of the pixels in flight,
and at a start of frame for which no blob list is free (see `Output and
back-pressure`_). The ready register is computed one cycle ahead, and a
two-entry skid buffer takes the beat that can arrive in the cycle after it
falls. No accepted beat is ever dropped, except by a restart, which empties
the skid buffer with the frame in progress. When no blob list is free at a start
of frame, the start-of-frame beat and at most one more are taken into the skid
buffer, and the port then stays not ready until a list is freed.

Enable and restart
------------------

``CTRL.enable`` is 0 after a core reset. Writing 1 to it while it is 0 starts
the datapath afresh: the frame counter, the track counter, every slot, the
offset (0, 0), the learning-frame count and the output buffer are cleared,
except a record on offer at ``m_axis``, which stays offered until it is
transferred, and the four background banks are cleared to level 0 in 512
cycles while ``s_axis_tready`` stays low. Writing 0 stops the pixel port and
the frame stage at once. A frame whose pixels, fillers included, had not all
left the skid buffer is lost and emits nothing; while the port throttles, the
last two beats that it took wait there. Every earlier frame is still labeled,
associated and swept, and its records are offered. The history and the error
flags keep their contents.

Registration
------------

For each frame the registration unit accumulates the row sums S(r) and the
column sums C(c) of the raw pixels (filler beats add 0). Each sum is 15 bits.

- The meniscus row m is the row r in ``WINDOW.row_lo`` to ``WINDOW.row_hi``,
  with r at least 1, that gives the largest ``|S(r) - S(r-1)|``. Ties go to the lower
  row. If the window holds no such row, m is ``WINDOW.ref_row``.
- The left wall column wl is the column c in 1 to 63 that gives the largest
  ``|C(c) - C(c-1)|``, and the right wall column wr the one in 64 to 127. Ties go to
  the lower column.

A complete (not aborted) frame k gives the offset of frame k+1:

- dr = clamp(m - ``WINDOW.ref_row``, -``RANGE.limit``, ``RANGE.limit``)
- dc = clamp(floor((wl + wr) / 2) - ``WINDOW.ref_col``, -``RANGE.limit``, ``RANGE.limit``)

with ``RANGE.limit`` from 0 to 15. After an aborted frame the offset of the
last complete frame is kept, and the profiles are cleared at the next start of
frame. The first frame after enable has the offset (0, 0).

The column sums are final only when the last row passes column 127, so the new
offset is ready a few cycles after pixel (127, 127). Frames arrive back to back,
so the pixel stream passes an eight-stage delay between capture and the
background's addressing, and the offset register of the background switches
on the delayed start of frame. The first prefetch of frame k+1 is therefore
issued after frame k's offset is final, and frame k+1 is mapped with it.

The status registers report m - dr, wl - dc and wr - dc of the last complete
frame, where (dr, dc) is the offset that was applied to that frame, each
clamped to 0 to 127.

Background
----------

The background is one 8-bit level b for each reference pixel. Level 0 means
that the pixel has not been learned since enable. Reference pixel (R, C) is held
in word w = 16 R + C / 8 (integer division), byte C mod 8, in bank w mod 4 at
address w / 4.

For each pixel p of a frame that maps to reference pixel (R, C) inside the window:

- if the frame is a learning frame, or b is 0: the new level is max(p, 1) and
  the pixel is not foreground;
- otherwise, with d = p - b: the pixel is foreground when ``|d|`` is greater than
  ``DETECT.threshold``, and the new level is ``max(b + sign(d) * ceil(|d| / 16), 1)``.

So every nonzero difference moves a learned level by at least one step, and a
learned level never returns to 0. A frame is a learning frame when fewer than
``CTRL.learn_frames`` complete frames have ended before its start of frame, so
the first ``CTRL.learn_frames`` complete frames after enable are learning
frames. An aborted frame in that period is learned the same way but is not
counted. Pixels outside the window and filler
beats are not foreground and change no level.

Every reference word is read once per frame, two cycles before its first pixel
reaches the update, and written once, with the byte mask of the pixels that
mapped into it, after its last pixel. Consecutive words of a row lie in
consecutive banks. A write that meets a read on the same bank waits in a
one-word buffer of that bank. The background never stalls the pixel stream.

Labeler
-------

The labeler groups the foreground pixels of a frame into blobs of 8-connected
pixels and writes each blob's box and area into the frame's blob list. Lists A
and B alternate between frames. The result is defined by the following
pixel-by-pixel procedure, which the RTL and the reference model both follow.

Pixels are visited in raster order. Each pixel carries a label, 0 for
background. The labels of the row above are the current roots at the time of
the visit. For a foreground pixel (r, c):

1. If pixel (r, c-1) is foreground and labeled, the pixel continues that run
   and takes its label L. Otherwise it starts a run: the labels of (r-1, c-1),
   (r-1, c) and (r-1, c+1) that are not 0 are collected. If there are any, L is
   the lowest of them, and every other one is joined to L. If there are none,
   the next free label is issued as L (1, then 2, and so on). If label 255 has
   already been issued, the run is dropped: all its pixels stay at label 0,
   whatever they touch, and the frame's overflow flag is set.
2. A continuing pixel compares L with the label of (r-1, c+1). If that label is
   not 0 and differs from L, the two are joined.
3. Joining labels a and b keeps the lower one as the root, and the higher one
   is absorbed. Every pixel, run and blob entry that carries the absorbed label
   is from then on counted under the root.

Pixels outside row 0 to 127 or column 0 to 127 are background. A blob's entry
holds the box and area in reference coordinates, and the entry of each absorbed
label is marked absorbed. At the end of the frame, entries 1 to L (L labels
issued) are final: each is either a root with its box and area, or absorbed.

The equivalence table, the line buffer replacement and the access rates are
specified in :doc:`units/labeler`. In short, the table holds for each label of
the frame its survivor at absorption, whether its list entry already holds
data of this frame, the frame's list and whether it is absorbed. Its only
reader is the engine that merges runs into the list, which uses it so that no
list word left from an earlier frame is ever combined, and so the lists are
never cleared. Every label that the engine reads comes from the run queue,
which follows every union in the cycle it happens, so the engine never reads a
stale root.

The worst memory demand over all legal images comes from rows of one-pixel
runs that each join two labels above: a union every second beat at four list
accesses each, two accesses a cycle against the port's one. A frame holds at
most 254 unions, so the excess is at most 508 accesses a frame. The labeler then
raises ``throttle``, and ``s_axis_tready`` falls until the queue has drained
below its threshold. Merges alone never exceed one access a cycle.

Tracker
-------

The tracker holds ``NUM_SLOTS`` slots. A valid slot holds a track: its number,
position (px, py), velocity (vx, vy), predicted position (qx, qy), age, miss
count, and the measurement of the current frame. Positions and predictions are
in half pixels. A position lies in 0 to 254; a velocity in -254 to 254 (9 bits
signed); a prediction in -512 to 511 (10 bits signed).

**Association.** After the blob list of frame k is final, entries 1 to L are
visited in ascending order. An absorbed entry, or a root whose area is below
``DETECT.min_area``, is skipped. For each other blob, with centroid (cx, cy):

- ``d_i = |cx - qx_i| + |cy - qy_i|`` for every slot i;
- slot i is a candidate when it is valid, d_i is at most ``DETECT.gate``, and it
  has not been claimed by an earlier blob of this frame;
- slot i beats slot j when d_i < d_j, or d_i = d_j and i < j;
- the winner is the candidate that beats every other candidate. It is claimed,
  and takes the blob as its measurement (cx, cy, area);
- if there is no candidate and a slot is free, the lowest free slot is opened:
  it becomes valid and claimed, takes the next track number (8 bits, from 0
  after enable, wrapping), and takes the blob as its measurement;
- if there is no candidate and no slot is free, the blob is dropped and the
  frame's slots-full flag is set.

A slot opened in frame k is claimed for the rest of the frame, so the choice
for one blob never depends on the distance to a track opened by an earlier
blob of the same frame.

**Sweep.** After the last entry, the slots are visited in ascending order, and
each slot that was valid at the start of the sweep is updated and emits one
record:

.. list-table::
   :header-rows: 1

   * - case
     - state
     - update
   * - opened in this frame
     - new
     - p = measurement, v = 0, q = measurement, age = 0, misses = 0
   * - claimed
     - matched
     - v = measurement - p, then p = measurement, q = p + v, age + 1, misses = 0
   * - not claimed, misses + 1 at most ``CTRL.max_misses`` and q inside 0 to 254 in both axes
     - coasting
     - p = q, then q = p + v, age + 1, misses + 1
   * - not claimed, otherwise
     - closed
     - p and v unchanged, age + 1; the slot becomes free

Age saturates at 31 and misses at 15. Each record carries the slot's state
after its update. A coasting track moves its position to
the old prediction, so its velocity is unchanged when the particle is found
again where it was predicted. The sweep ends with the frame summary. A frame
with no tracks emits only its summary. An aborted frame is neither associated
nor swept, and emits only its summary.

Every record is written to the history as it is emitted, and the history keeps
the last 256.

Output and back-pressure
------------------------

Records of frame k leave in slot order, followed by the summary of frame k with
``m_axis_tlast`` high. The sweep halts while the output buffer is full, and
resumes when it drains. Nothing is dropped.

A blob list is busy from the start of the frame that is labeled into it until
the tracker has visited its last entry. A start of frame is accepted only when
the list that the frame will use is free. With ``m_axis_tready`` high the
association of frame k ends within about 320 cycles of its last pixel, so a
free list is always ready at frame k+2, and frames are accepted back to back
(16,384 cycles a frame).

Cycle budget
------------

The summary of frame k is transferred within 600 cycles of the frame's last
accepted pixel when ``m_axis_tready`` is high, which is 5.1 us at 117.6 MHz and
4.5 us at 133.3 MHz. For an aborted frame the cycles count from its last
filler beat.

.. list-table::
   :header-rows: 1

   * - step
     - cycles, worst case
   * - skid buffer, pixel delay, background and labeler pipeline, run queue drain
     - 56
   * - association, 255 entries at one a cycle, and its pipeline
     - 260
   * - sweep, two history words a record, 36 records and the summary
     - 74
   * - output buffer
     - 2
   * - total
     - 392

The bench's sustained workload prints ``FIGURE frame_cycles N``, the largest
number of cycles between the first pixels of consecutive frames, and
``FIGURE record_latency N``, the largest number of cycles from a frame's last
accepted pixel to the transfer of its summary record.

Association pipeline
--------------------

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - A0
     - list read issued
   * - A1
     - blob word registered beside the macro
   * - A2
     - centroid, d_i for every slot, the gate test, pre_i = valid_i and in gate,
       registered with the blob's box, area and the frame's wall columns
   * - A3
     - beats_ij from the A2 registers, cand_i = pre_i and not claimed_i, winner
       or allocation, and the claimed and valid masks; the loop
   * - A4
     - the winning or new slot loads the measurement

``claimed`` and ``valid`` are the only registers of the loop. Distances use the
predictions, which change only in the sweep, so the loop never waits for a
distance. The comparators of beats_ij (N(N-1)/2 of them) depend only on the A2
registers and lie outside the loop. The loop is mask, candidate, a wide AND,
winner or allocation, mask. It is held to half the period at placement so that
a term can be added to the allocation condition later.

Timing budgets
--------------

Every path is timed at the slow corner (1.08 V, 125 C) with 5% derates on
cells and nets, late and early, and 0.25 ns of setup uncertainty, in both
grades. Port delays count from the mean clock arrival at the block's
registers, so the time left inside the block is the period less the outside
budget and the uncertainty. The outside budgets of the pixel and track ports
are the same in both grades, because the logic of the neighbouring blocks
takes the same time at either clock, so the 133.3 MHz grade has 1.0 ns less
inside on those ports.

.. list-table::
   :header-rows: 1

   * - path
     - period (ns), ``ptk`` / ``ptk_133``
     - outside (ns)
     - inside (ns), ``ptk`` / ``ptk_133``
     - rule
   * - pixel inputs to their capture registers, ``s_axis_tready`` out
     - 8.5 / 7.5
     - 5.5
     - 2.75 / 1.75
     - a register beside the west pins, with no logic between pin and register
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast`` out, ``m_axis_tready`` in
     - 8.5 / 7.5
     - 3.8
     - 4.45 / 3.45
     - outputs from registers; ``m_axis_tready`` drives only the output buffer's
       enables
   * - ``scan_in[7:0]`` and ``scan_out[7:0]`` in ``func``
     - 8.5 / 7.5
     - half the period, 4.25 / 3.75
     - 4.0 / 3.5
     - held idle in function
   * - AHB inputs and outputs
     - 16.666
     - 6.7
     - 9.72
     - all registered in ``clk_fabric``
   * - memory read data to its capture register
     - 8.5 / 7.5
     -
     - 8.25 / 7.25
     - the slowest macro gives its data 6.42 ns after the clock, 6.74 ns with the
       derate, so the word goes straight into a register beside the macro and
       every read takes two cycles
   * - association loop, ``claimed`` and ``valid`` back to themselves
     - 8.5 / 7.5
     -
     - 4.25 / 3.75
     - held to half the period, so that one more term of the allocation
       condition fits later
   * - matrix path, A2 registers through the comparators to the masks
     - 8.5 / 7.5
     -
     - 7.65 / 6.75
     - at most 90% of the period at placement
   * - crossings between ``clk_core`` and ``clk_fabric``
     -
     -
     - 8.5 / 7.5
     - one core period, bounded by a maximum delay that ignores clock latency
       (:doc:`clocking`)

The memory read is the tightest path of the 133.3 MHz grade, and its margin is
derived in :doc:`floorplan`. The shift mode runs both clocks at 40 ns (25 MHz)
from the tester in both grades.

History and registers
---------------------

The history holds the last 256 records in a 512 x 32 memory, record slot s in
words 2s (bits 31:0) and 2s+1 (bits 63:32). Records are written to slot
``HISTORY.next`` and the count saturates at 256. The memory has one port.
A record write by the sweep (two words) and a record read by the bus (two words)
are each one indivisible access, and the port arbitrates between them per
record, with the sweep first. The rules that software sees are in
:doc:`interface`.

Control and status registers are in ``clk_core``. The AHB-Lite slave runs on
``clk_fabric``, and each transfer crosses to ``clk_core`` by a four-phase
request and acknowledge, as set out in :doc:`clocking`.
