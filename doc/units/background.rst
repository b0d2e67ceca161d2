Background
==========

The background unit (``ptk_background``) maps each pixel of the stream P to its
reference position, keeps one 8-bit level per reference pixel in four banks of
512 words of 64 bits (``ptk_sram_1p_512x64``), updates the level of every
pixel inside the window and flags the foreground. It sends every beat on to
the labeler as the foreground stream F, a fixed 13 cycles after its P beat.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - function
   * - ``clk``, ``rst_n``
     - 1, 1
     - in
     - ``clk_core`` and the synchronised core reset
   * - ``scan_en``, ``scan_mode``
     - 1, 1
     - in
     - test enable of the clock gates; memory enables off in test
   * - ``restart``
     - 1
     - in
     - returns the unit to its reset state and starts the bank clear
   * - ``cfg_threshold``, ``cfg_learn_frames``
     - 8, 4
     - in
     - ``DETECT.threshold`` and ``CTRL.learn_frames``
   * - ``pix_valid`` to ``pix_stray``
     -
     - in
     - pixel stream P
   * - ``next_dr``, ``next_dc``
     - 5, 5
     - in
     - offset from the registration unit
   * - ``clearing``
     - 1
     - out
     - the banks are being cleared
   * - ``learning``
     - 1
     - out
     - the frame being updated is a learning frame
   * - ``fg_valid`` to ``fg_stray``
     -
     - out
     - foreground stream F

Pipeline
--------

Every stage moves on every cycle, with a valid bit per beat, so gaps in P pass
through unchanged and the latency is fixed.

.. list-table::
   :header-rows: 1

   * - cycle after the P beat
     - stage
     - work
   * - 1 to 8
     - delay
     - the P beat is delayed by eight registers
   * - 8
     - map
     - reference position, window test, first and last position of the word
   * - 9
     - request
     - the prefetch of a word starting here is presented to its bank
   * - 10
     - access
     - bank read
   * - 11
     - select
     - the read word is in the capture register of its bank; the pixel's level
       is selected
   * - 12
     - step
     - difference, step and foreground test
   * - 13
     - update
     - F beat out; new level formed
   * - 14
     - write
     - a completed word is presented to its bank

Mapping
-------

Pixel (r, c) of a frame with offset (dr, dc) maps to R = r - dr and C = c - dc.
It is inside the window when both lie in 0 to 127. Its word is
w = 16 R + C / 8, held in bank w mod 4 = C[4:3] at address w / 4 = {R, C[6:5]},
byte C[2:0].

Within a raw row, R is fixed and C rises by one a beat, so every word is
covered by consecutive beats of one raw row. A position is the first of its
word when it is inside and C[2:0] = 0 or c = 0, and the last when it is inside
and C[2:0] = 7 or c = 127. Word boundaries follow positions, not pixels. Filler
beats of an aborted frame only come after the last real pixel of the frame, so
the real pixels of a word are always its first positions.

- The word is prefetched when its first position holds a real pixel.
- Each real pixel inside the window sets its byte in the word's mask.
- The word is written at its last position when its mask is not empty.

Pixels outside the window and filler beats are not flagged and change no
level. Each reference word is read once and written once per frame.

Offset across frames
--------------------

Frame k's offset is final 5 cycles after its ``pix_eof`` (see
:doc:`registration`). The offset register of this unit loads ``next_dr`` and
``next_dc`` at the clock edge that moves a start of frame from delay stage 7
into stage 8, so the start-of-frame beat and every later beat of its frame are
mapped with it. With frames back to back, frame k's ``pix_eof`` in cycle T and
frame k+1's ``pix_sof`` in T+1, the offset is sampled in cycle T+8, three
cycles after it became final, and frame k+1's first prefetch follows in T+10.
Frame k+1 is therefore mapped with the offset of frame k, however far the walls
and the meniscus moved. Without the delay, that prefetch would have been due
in cycle T-1, before frame k's last column sum was complete.

Level update
------------

The level b of the pixel is selected from the capture register of its bank.
With p the pixel and d = p - b:

.. list-table::
   :header-rows: 1

   * - case
     - new level
     - foreground
   * - learning frame, or b = 0
     - max(p, 1)
     - no
   * - otherwise
     - max(b + sign(d) ceil(\|d\| / 16), 1)
     - \|d\| greater than ``cfg_threshold``

The step is formed as d[9:4] plus one when d is positive with a nonzero low
nibble, which equals sign(d) ceil(\|d\| / 16) for every d from -255 to 255. The
new level never leaves 0 to 255, since the step never passes p. A learned level
never returns to 0.

A frame is a learning frame when fewer than ``cfg_learn_frames`` complete
frames have ended since restart at its start of frame. An aborted frame is
learned in the same way as the frame it replaces, but it does not count. The
count rises in the map stage when a beat with ``pix_eof`` and no abort passes,
and ``learning`` is loaded when a start of frame enters the step stage, so it
holds for the whole update of that frame. It is 0 after restart until the first
start of frame reaches that stage.

Word assembly
-------------

The new level of each real pixel inside the window is written into byte C[2:0]
of an assembly register, behind one clock gate per byte, and its mask bit is
set. The mask restarts at the first position of each word. At the word's last
position the assembled word, its mask, address and bank are complete one cycle
later and are presented to the bank in that cycle. Bytes outside the mask are
not written, so the assembly register never needs the old word.

Bank schedule
-------------

Each bank takes one access a cycle, chosen in this order:

1. the clear write while ``clearing`` is high;
2. a prefetch from the request stage;
3. the write waiting in the bank's one-word buffer;
4. a new word from the assembly register.

A new word that finds its bank busy is moved into that bank's buffer (81
registers behind one clock gate) and written in a later cycle. The read word
is captured beside the macro by 64 registers behind a clock gate that opens
one cycle after the prefetch, with no logic in front.

Counted in cycles of P beats, a word that starts at beat s and ends at beat e
is read in cycle s+9, its first level is selected in s+11, and it is written in
e+14. The following hold for every pair of offsets within a range of 15.

- At most one word starts and at most one word ends at each beat, so all four
  banks together see at most one prefetch and one new write a cycle.
- Two prefetches to one bank are at least two beats apart. In a row, words of
  one bank are four words apart, so their first pixels are at least 25 beats
  apart. At a change of row or frame, the last words are words 12 to 15 and the
  first words of the next row are words 0 to 3. The only pair that can come
  close is word 14 (bank 2), whose first pixel is at the latest the last beat
  of its row, and word 2 of the next row, whose first pixel C = 16 lies at
  column 16 + dc, at least one beat into the row and so at least two beats
  later. Words 15 and 3 are at least ten beats apart, words 12 and 0 and
  words 13 and 1 at least nine.
- Two word ends on one bank are at least two beats apart, by the same count:
  word 13 ends at column 111 + dc, at least one beat before the end of its row,
  and word 1 of the next row ends at column 15 + dc, no earlier than the first
  beat of that row.

A buffered write is therefore always written in the next cycle. A write is
buffered only when a prefetch to its bank comes in the same cycle. In the next
cycle that bank has no prefetch, since prefetches to one bank are two cycles
apart, and no new write, since writes to one bank are two cycles apart. The
buffer is empty again before the next write to its bank can arrive, so it never
overflows. Gaps in the stream only widen these distances, and filler beats only
remove accesses.

Holds happen only where one frame ends with a positive dc and the next starts
with a negative one, with the frames nearly back to back. For example frame k
with dc = 12 followed by frame k+1 with dc = -12 holds two writes, of words 13
(bank 1) and 14 (bank 2) of frame k, for one cycle each.

A prefetch never reads a word whose write is still waiting. Within a frame each
word is touched once. The words at the end of frame k lie in reference rows 112
and above, and those at the start of frame k+1 in rows 15 and below, because
the offset is at most 15.

The capture register of a bank is loaded again only for the next prefetch to
that bank, whose first level is selected after the last level of the previous
word, so a word is never replaced while it is in use.

Clearing
--------

``restart`` sets ``clearing`` for the next 512 cycles, in which all four banks
write level 0 to addresses 0 to 511 with every byte enabled. The pixel input
keeps ``s_axis_tready`` low while ``clearing`` is high, so no beat meets the
clear. Restart also empties the delay, the pipeline, the buffers and the
assembly register, and sets the offset to (0, 0).

Foreground stream
-----------------

``fg_valid``, the raw position, the start and end markers and the frame flags
are those of the P beat, 13 cycles later. ``fg_flag`` is the foreground test,
and ``fg_ref_row`` and ``fg_ref_col`` hold the reference position, valid when
``fg_flag`` is high. Filler beats appear on F with ``fg_flag`` low. From the
pixel port the latency is 15 cycles (2 in the pixel input).

Verification and synthesis
--------------------------

In the unit testbench described in :doc:`pixel_in`, every F beat was compared
with a Python model of the rules above, with its cycle, and every level of the
four banks was compared after the last frame and after a restart. The run had
16 frames and 3 more after a restart, offsets that changed every frame,
including (15, -4) followed by (-15, 15) and the pairs (0, 12) to (0, -12) and
(0, 5) to (0, -15), two learning frames, two aborted frames and random gaps and
throttle pulses. All beats and all levels matched. Three writes were held,
on banks 1 and 2, and no buffer was found full when its bank was prefetched.
A second run with other images and gaps gave the same. With the rounding of
the step broken on purpose, the comparison failed.

Synthesis of the unit alone gave 3,274 cells, 1,183 of them registers, besides
the four banks, with an estimated 1.6 ns to spare at 8.5 ns. The critical path
is the banks' read data into the capture registers (6.43 ns from the clock at
the slow corner). The count of the whole design by unit at ``NUM_SLOTS`` = 24
gives 3,378 cells and 1,183 flops (``runs/synthesis.rst``).
