Pixel input
===========

The pixel input (``ptk_pixel_in``) takes the AXI4-Stream of the camera
front-end, counts rows and columns, checks the markers and hands one beat a
cycle to the registration and background units as the pixel stream P. Every
P beat carries its raw position, so the units behind it need no counters of
their own.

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
   * - ``run``, ``restart``
     - 1, 1
     - in
     - ``CTRL.enable`` and its one-cycle restart pulse
   * - ``clearing``
     - 1
     - in
     - the background banks are being cleared
   * - ``throttle``
     - 1
     - in
     - the labeler's run queue cannot take more pixels
   * - ``list_release``
     - 1
     - in
     - one frame leaves flight
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``
     - 8, 1, 1, 1
     - in
     - pixel port, captured straight into registers
   * - ``s_axis_tready``
     - 1
     - out
     - straight from a register
   * - ``pix_valid`` to ``pix_stray``
     - 29
     - out
     - pixel stream P, registered
   * - ``frame_count``
     - 16
     - out
     - frames started since restart

Port timing
-----------

The front-end leaves 5.5 ns of the cycle on both the inputs and
``s_axis_tready`` in both speed grades, so about 3 ns of the 8.5 ns cycle
remain inside the block for wire, clock skew and setup in the released grade,
and about 2 ns of the 7.5 ns cycle at 133.3 MHz. ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser`` and
``s_axis_tlast`` therefore go straight into four capture registers with no gate
in front, and ``s_axis_tready`` is itself a register with no gate behind it.
These five registers are placed at the west pins.

A captured beat was transferred when the captured ``s_axis_tvalid`` is high
and ``s_axis_tready`` was high in the same cycle. A sixth register keeps the
ready of the previous cycle for that test. All decisions about a beat are
therefore made one cycle after its transfer, from registers, and the next
state of ``s_axis_tready`` has a whole cycle to settle.

Skid buffer and ready
---------------------

The frame stage takes its next beat from the head of a two-entry skid buffer,
or straight from the capture registers when the buffer is empty. A captured
beat that the frame stage does not take in its cycle is pushed into the buffer.

``s_axis_tready`` is set for the next cycle when all of these hold: ``run``
is high, ``restart`` and ``clearing`` are low, ``throttle`` is low, and the
skid buffer will be empty after the current cycle. Ready therefore rises only
with an empty buffer. When the frame stage stalls, at most two beats can still
arrive: the one in the capture registers and the one transferred in the cycle
before ready falls. Both fit, so the buffer never overflows and no beat is
dropped. A stall of the frame stage (a held start of frame, filler beats,
``throttle`` or ``run`` low) always leaves a beat in the buffer, which keeps
ready low until the buffer has drained.

Frame stage
-----------

The frame stage keeps the position of the next beat (row and column), whether
a frame is open, and the frame flags. It advances while ``run`` is high and
``throttle`` is low. In each such cycle it does exactly one of the following.

.. list-table::
   :header-rows: 1

   * - case
     - action
     - P beat
   * - filling an aborted frame
     - emits a filler beat at the current position
     - ``pix_fill`` high, ``pix_data`` 0
   * - head is a start of frame while a frame is open
     - aborts the frame: the beat stays at the head, filling starts
     - first filler beat
   * - head is a start of frame, no frame open, fewer than two frames in flight
     - takes the beat as pixel (0, 0)
     - ``pix_sof`` high
   * - head is a start of frame, two frames in flight
     - waits
     - none
   * - head is a pixel while a frame is open
     - takes it at the current position, checks ``s_axis_tlast``
     - pixel
   * - head is a pixel, no frame open
     - discards it as stray
     - none

Filling continues one beat a cycle up to position (127, 127). The held start
of frame is then taken in the first cycle after the last filler, provided two
frames are not in flight. ``s_axis_tlast`` must be high exactly on column 127;
any other combination sets the frame's line error. The start-of-frame beat
itself is checked too. Filler beats are not checked.

A stray beat sets a pending flag, which becomes the stray flag of the next
frame when its start of frame is taken. The flags ``pix_abort``,
``pix_line_error`` and ``pix_stray`` are valid on the beat with ``pix_eof``
and are 0 on other beats. ``pix_abort`` is high when that beat is a filler.

Frames in flight
----------------

A two-bit counter rises when a start of frame is taken and falls at each
``list_release``. A start of frame is taken only while the counter is below
two. The counter is read as a register, so a release in the same cycle as a
waiting start of frame lets that frame in one cycle later. ``frame_count``
rises with every start of frame taken, aborted frames included.

Throttle
--------

``throttle`` stops the frame stage in the cycle in which it is high, for real
beats and filler beats alike, and sets ``s_axis_tready`` low for the next
cycle. If ``throttle`` is high in cycle t, the last P beat before the pause is
the one registered at the start of cycle t, and at most one more beat is
transferred at the port (in cycle t) into the skid buffer. With the
background's fixed latency of 13 cycles, at most 13 F beats reach the labeler
in the cycles after t. The contract allows 24.

Enable and restart
------------------

While ``run`` is low, ready is low and the frame stage holds its state.
``restart`` empties the skid buffer and returns the counters, the flags, the
frames-in-flight count and ``frame_count`` to their reset values. Ready stays
low in the restart cycle and while ``clearing`` is high, so the first beat
after a restart is taken once the background banks are clear.

Latency
-------

A beat transferred in cycle t is in the capture registers in cycle t+1 and
leaves as a P beat in cycle t+2 when the frame stage does not stall.

Verification
------------

The unit was simulated with the registration and background units in a unit
testbench under Verilator, with the P stream compared beat by beat against a
Python model of the rules above. The runs covered stray beats before the first
frame and between frames, line errors on a middle column and on column 127, an
early start of frame after 5,000 pixels and one in place of pixel (127, 127),
a start of frame held while two frames were in flight, random ``s_axis_tvalid``
gaps, random ``throttle`` pulses of up to 40 cycles, and a restart. The
largest number of F beats seen after a ``throttle`` rise was 13. The unit
testbench is not part of the repository, and no record of its runs is in
``runs/``. The project testbench exercises the unit at the top level.

Synthesis of the unit alone gave 379 cells, 101 of them registers, with an
estimated 2.7 ns to spare at 8.5 ns. The count of the whole design by unit at
``NUM_SLOTS`` = 24 gives 413 cells and 101 flops (``runs/synthesis.rst``).
