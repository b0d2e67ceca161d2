Registration
============

The registration unit (``ptk_registration``) builds the row and column
profiles of each raw frame from the pixel stream P, finds the meniscus row and
the two wall columns, and from a complete frame derives the offset
(``next_dr``, ``next_dc``) that the background applies to the next frame.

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
   * - ``scan_en``
     - 1
     - in
     - test enable of the column clock gates
   * - ``restart``
     - 1
     - in
     - returns the unit to its reset state
   * - ``cfg_row_lo``, ``cfg_row_hi``, ``cfg_ref_row``, ``cfg_ref_col``
     - 7 each
     - in
     - ``WINDOW`` fields
   * - ``cfg_range``
     - 4
     - in
     - ``RANGE.limit``
   * - ``pix_valid`` to ``pix_abort``
     - 
     - in
     - pixel stream P (``pix_line_error`` and ``pix_stray`` are not used)
   * - ``next_dr``, ``next_dc``
     - 5, 5
     - out
     - signed offset for the next frame
   * - ``meniscus``, ``wall_left``, ``wall_right``
     - 7 each
     - out
     - last complete frame, reference coordinates

Profiles
--------

The 128 column sums of 15 bits are flops, each column behind its own clock gate
(``ptk_clock_gate``, 15 registers), which opens only in the cycle in which that
column is updated. A filler beat adds 0. A pixel of row 0 loads its value
instead of adding it, which clears the column of the previous frame without a
separate clear. The row sum is one 15-bit register that loads on column 0 in
the same way.

The column sum is read one beat ahead. When a beat is on P, its column is
selected from the 128 sums (0 in row 0) and registered with the beat, and in
the next cycle the adder writes the column back. The same column returns only
128 beats later, so the early read never misses an update. This keeps the
128-way multiplexer and the adder in different cycles.

Search
------

Row r's sum is final with pixel (r, 127) and column c's with pixel (127, c), so
the search runs while the frame streams. Each completed sum is registered, the
absolute difference to the previous completed sum is formed in the next cycle,
and compared with the best so far in the cycle after that.

.. list-table::
   :header-rows: 1

   * - result
     - candidates
     - update
   * - meniscus row m
     - rows 1 to 127 inside ``cfg_row_lo`` to ``cfg_row_hi``
     - first candidate of the frame, or a strictly larger difference
   * - left wall wl
     - columns 1 to 63
     - column 1, or a strictly larger difference
   * - right wall wr
     - columns 64 to 127
     - column 64, or a strictly larger difference

Updating only on a strictly larger difference gives ties to the lower index.
A flag records whether the window held a candidate; it is cleared when the
next frame's start of frame reaches the comparison stage, one cycle after the
result stage has used it. Without a candidate, m is ``cfg_ref_row``.

Offset and positions
--------------------

The result stage runs once, in the cycle after the comparison of pixel
(127, 127), and only when that beat carries no abort flag.

- ``next_dr`` = clamp(m - ``cfg_ref_row``, -limit, limit)
- ``next_dc`` = clamp(floor((wl + wr - 2 ``cfg_ref_col``) / 2), -limit, limit)

The second form equals the specification's floor((wl + wr) / 2) - ``cfg_ref_col``
and needs one adder less. In the same cycle ``meniscus``, ``wall_left`` and
``wall_right`` are loaded with m, wl and wr less the offset that was applied to
that frame, clamped to 0 to 127. The applied offset is the value that
``next_dr`` and ``next_dc`` hold just before the update: the background
latches them at each start of frame, and they change only at the end of a
complete frame, which comes after the frame's start and before the next one.
An aborted frame changes none of the outputs. The configuration inputs are
used as they stand when each row or frame completes.

.. list-table::
   :header-rows: 1

   * - cycle (pix_eof in cycle T)
     - stage
   * - T+1
     - beat and selected column sum registered
   * - T+2
     - row 127 and column 127 sums registered
   * - T+3
     - differences registered
   * - T+4
     - meniscus and walls final
   * - T+5
     - ``next_dr``, ``next_dc`` and the positions updated

The offset is therefore final 5 cycles after ``pix_eof``. The background
samples it 7 cycles after the next frame's ``pix_sof`` (see
:doc:`background`), at the earliest in cycle T+8 for frames back to back, so
three cycles of margin remain.

Restart
-------

``restart`` clears the offset to (0, 0), so the first frame after enable is
mapped without offset, and clears the reported positions to 0.

Verification and synthesis
--------------------------

In the unit testbench described in :doc:`pixel_in`, the offset and positions
after every complete frame were compared with a Python model 5 cycles after
``pix_eof``, over 16 frames whose meniscus and walls moved between frames,
including offsets at both limits of a range of 15, a frame with a line error
and two aborted frames. All matched.

Synthesis of the unit alone gave 5,612 cells, 2,201 of them registers
(1,920 column bits, 128 clock gates), with an estimated 0.41 ns to spare at
8.5 ns. The critical path is the column adder into the 128 column registers,
whose fan-out buffers are left to placement. The count of the whole design by
unit at ``NUM_SLOTS`` = 24 gives 5,647 cells and 2,201 flops
(``runs/synthesis.rst``).
