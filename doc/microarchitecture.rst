Microarchitecture
=================

The top module ``ptk`` has one parameter, ``NUM_SLOTS``, and instantiates the
units below. Every unit but the bridge's AHB side runs on ``clk_core`` and is
reset by the synchronised core reset ``rst_core_sync_n``. The details of each
unit are in its own page under ``units/``.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - storage
   * - ``u_reset_core``
     - ``ptk_reset_sync``
     - two flops
   * - ``u_bridge``
     - ``ptk_ahb_bridge``
     - holding registers in ``clk_fabric``, handshake synchronisers
   * - ``u_regs``
     - ``ptk_regs``
     - control and status registers
   * - ``u_pixel_in``
     - ``ptk_pixel_in``
     - skid buffer, counters, frame flags
   * - ``u_registration``
     - ``ptk_registration``
     - row and column sums
   * - ``u_background``
     - ``ptk_background``
     - pixel delay, banks 0 to 3 (``ptk_sram_1p_512x64``)
   * - ``u_labeler``
     - ``ptk_labeler``
     - line buffer (128 entries and a write pointer), run queue (32 entries),
       equivalence table (``ptk_sram_2p_256x16``), blob lists A and B
       (``ptk_sram_1p_256x48``)
   * - ``u_tracker``
     - ``ptk_tracker``
     - ``NUM_SLOTS`` slots
   * - ``u_track_out``
     - ``ptk_track_out``
     - two-entry output buffer
   * - ``u_history``
     - ``ptk_history``
     - history (``ptk_sram_1p_512x32``)

Datapath control
----------------

``run`` is ``CTRL.enable``. ``restart`` is a one-cycle pulse when ``CTRL.enable``
is written from 0 to 1. On ``restart`` every datapath unit returns to its state
after reset, in one cycle, and the background then clears its banks while it
holds ``clearing`` high. Each unit that has a clock gate uses ``scan_en`` as its
test enable, and each memory wrapper takes ``scan_mode``.

Clock gating
------------

Registers that hold in most cycles sit behind ``ptk_clock_gate`` instances
(``sg13g2_slgcp_1``), with ``scan_en`` as the test enable, and each gate has
at least eight flops behind it. A gate's enable is high in every cycle in which
one of its registers can take a new value. In the other cycles the registers
would reload their own value or one that nothing reads, so the gating changes
no output on any cycle. The gates of the control units and the share of
cycles in which the labeler's open are listed in :doc:`clocking`.

The labeler's registers hold under the conditions below. The reason for each
is given in :doc:`units/labeler`.

.. list-table::
   :header-rows: 1

   * - registers
     - hold while
   * - run queue entry: end mark, absorbed label, box
     - no push into the entry
   * - run queue entry: op, target
     - no push into the entry, no union, no conversion of the entry at the head
   * - line buffer, one group of 8 entries
     - no beat with the write pointer in the group, no union
   * - ``line_behind``, ``line_above``, ``line_above_right``
     - no beat
   * - engine stage 1 (``s1_*``)
     - no ``read_issue``
   * - engine stage 2 (``s2_*``)
     - no ``s1_valid``
   * - ``last_write_blob``
     - no ``s2_valid``
   * - ``carry_blob``
     - no absorb in stage 2
   * - ``list_a_capture``, ``list_b_capture``
     - the list's memory enable was low in the previous cycle
   * - ``pending_blob``
     - no run end, or a cycle of ``final_push`` or ``restart``

The power changes after release 1.3 touched only the labeler and the memory
wrappers, so no register of the association loop has a new gate or enable.

Memory wrappers
---------------

Each memory sits in a wrapper, which holds the memory enable low in test
(``scan_mode``), so that scan capture leaves the contents alone. The read and
write enables are held low while the memory enable is low. The macros ignore
them in those cycles, but the energy of their clock pin depends on them, and
in release 1.3 the background banks' write enable stood high in every cycle
without a read.

.. list-table::
   :header-rows: 1

   * - wrapper
     - memories
     - memory enable
     - read enable
     - write enable
   * - ``ptk_sram_1p_512x64``
     - background banks 0 to 3
     - ``enable`` and not ``scan_mode``
     - memory enable and not ``write``
     - memory enable and ``write``
   * - ``ptk_sram_1p_256x48``
     - blob lists A and B
     - as above
     - as above
     - as above
   * - ``ptk_sram_1p_512x32``
     - history
     - as above
     - as above
     - as above
   * - ``ptk_sram_2p_256x16``, port A
     - equivalence table, reads
     - ``read_enable`` and not ``scan_mode``
     - port A's memory enable
     - low
   * - ``ptk_sram_2p_256x16``, port B
     - equivalence table, writes
     - ``write_enable`` and not ``scan_mode``
     - low
     - port B's memory enable

Streams between units
---------------------

Each stream below carries exactly 16,384 beats a frame, one for each position,
in raster order. A beat is either a real pixel or a filler beat of an aborted
frame. The frame flags are valid on the beat at (127, 127).

Pixel stream P, from ``ptk_pixel_in`` to ``ptk_registration`` and
``ptk_background`` (registered outputs):

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``pix_valid``
     - 1
     - a beat
   * - ``pix_fill``
     - 1
     - filler beat; not a pixel
   * - ``pix_data``
     - 8
     - pixel
   * - ``pix_row``, ``pix_col``
     - 7, 7
     - raw position
   * - ``pix_sof``
     - 1
     - position (0, 0)
   * - ``pix_eof``
     - 1
     - position (127, 127)
   * - ``pix_abort``, ``pix_line_error``, ``pix_stray``
     - 1 each
     - frame flags, on ``pix_eof``

Foreground stream F, from ``ptk_background`` to ``ptk_labeler``:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``fg_valid``
     - 1
     - a beat
   * - ``fg_flag``
     - 1
     - foreground pixel
   * - ``fg_row``, ``fg_col``
     - 7, 7
     - raw position
   * - ``fg_ref_row``, ``fg_ref_col``
     - 7, 7
     - reference position, valid with ``fg_flag``
   * - ``fg_sof``, ``fg_eof``
     - 1, 1
     - first and last position
   * - ``fg_abort``, ``fg_line_error``, ``fg_stray``
     - 1 each
     - frame flags, on ``fg_eof``

Other signals between units
---------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``next_dr``, ``next_dc``
     - registration
     - background
     - 5-bit signed offset for the next frame, latched on the delayed start of frame
   * - ``wall_left``, ``wall_right``, ``meniscus``
     - registration
     - labeler, regs
     - 7 bits each, last complete frame, reference coordinates
   * - ``clearing``
     - background
     - pixel_in, regs
     - the banks are being cleared
   * - ``learning``
     - background
     - regs
     - the frame being updated is a learning frame
   * - ``throttle``
     - labeler
     - pixel_in
     - the run queue can take no more pixels than those in flight; the ready
       register falls and the pixel input stops its stream, filler beats
       included, from the next cycle
   * - ``handoff_valid``, ``handoff_ready``
     - labeler, tracker
     - tracker, labeler
     - a labeled frame is waiting; the tracker takes it
   * - ``handoff_list``
     - labeler
     - tracker
     - list of the frame (0 = A, 1 = B)
   * - ``handoff_labels``
     - labeler
     - tracker
     - 8 bits, labels issued (L)
   * - ``handoff_overflow``, ``handoff_abort``, ``handoff_line_error``, ``handoff_stray``
     - labeler
     - tracker
     - frame flags
   * - ``handoff_wall_left``, ``handoff_wall_right``
     - labeler
     - tracker
     - the frame's wall columns, 7 bits each
   * - ``list_read``, ``list_read_sel``, ``list_read_addr``
     - tracker
     - labeler
     - read of entry ``list_read_addr`` (8 bits) of list ``list_read_sel``
   * - ``list_read_data``
     - labeler
     - tracker
     - 48 bits, registered beside the macro, two cycles after ``list_read``
   * - ``list_release``
     - tracker
     - pixel_in
     - one-cycle pulse: the tracker has read the last entry of a list, or
       skipped an aborted frame
   * - ``record_push``, ``record_data``, ``record_last``
     - tracker
     - track_out, history
     - the record moves in this cycle; 64 bits; frame summary
   * - ``record_ready``
     - track_out
     - tracker
     - the output buffer has room
   * - ``history_ready``
     - history
     - tracker
     - the history takes a record in this cycle; the tracker raises
       ``record_push`` only when ``record_ready`` and ``history_ready`` are high
   * - ``track_count``
     - tracker
     - regs
     - 6 bits, valid slots after the last sweep
   * - ``flag_overflow``, ``flag_slots_full``, ``flag_abort``, ``flag_line_error``, ``flag_stray``
     - tracker
     - regs
     - one-cycle pulses with each summary that carries the flag
   * - ``history_count``, ``history_next``
     - history
     - regs
     - 9 and 8 bits
   * - ``frame_count``
     - pixel_in
     - regs
     - 16 bits, frames started

Blob list entry
---------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 6:0
     - smallest reference column
   * - 13:7
     - largest reference column
   * - 20:14
     - smallest reference row
   * - 27:21
     - largest reference row
   * - 42:28
     - area in pixels
   * - 43
     - absorbed
   * - 47:44
     - 0

Every entry from 1 to the label count is written during the frame, as a root or
as absorbed, so the tracker never reads a word left from an earlier frame. An
absorbed entry is exactly 0x0800_0000_0000.
