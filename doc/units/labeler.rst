Labeler
=======

The labeler (``ptk_labeler``) takes the foreground stream F, one beat a cycle,
and labels the foreground pixels with 8-connectivity by the procedure of the
specification. It writes the box and area of each root into the frame's blob
list and hands the list to the tracker once it is final. It is built from a
front end that runs at the pixel rate with no stall of its own, a run queue,
and a blob-list engine that works through the queue at one memory access a
cycle. Lists A and B (``ptk_sram_1p_256x48``) alternate between frames, and the
equivalence table (``ptk_sram_2p_256x16``) records the state of every label of
the frame that the engine is working on.

Front end
---------

The F beat is registered on entry. The previous row is held in a line buffer
of 128 entries of 8-bit labels, which stay in place. The 7-bit write pointer
``line_pointer`` advances on every beat, and each beat writes the pixel's label
into the entry at the pointer, so an entry is overwritten 128 beats after it
was written. The three neighbours in the row above are registers, loaded on
every beat:

.. list-table::
   :header-rows: 1

   * - register
     - neighbour of the next pixel
     - loaded from
   * - ``line_above_right``
     - above and to the right
     - entry ``line_pointer + 2``
   * - ``line_above``
     - above
     - ``line_above_right``
   * - ``line_behind``
     - above and to the left
     - ``line_above``

The entry multiplexer therefore feeds only ``line_above_right``, and the
labeling and union logic reads registers. The label of the pixel to the left is
the run's label. Row 0, column 0 and column 127 mask the neighbours that lie
outside the frame.

The entries stand in 16 groups of 8 (``g_line_group[G].g_slot[S].stored``,
entry 8G + S), each behind a clock gate that opens on a beat whose pointer
lies in the group (``line_pointer[6:3]`` = G) or on a union. In a clocked
cycle the entry at the pointer takes the pixel's label, and every other entry
of the group takes its own label renamed by the union, if any. The line buffer
holds the same labels as the 128-entry shift register of release 1.3, which
moved one place on every beat. With ``line_pointer`` = p, the shift register's
entries map onto the new state as follows:

.. list-table::
   :header-rows: 1

   * - shift register entry
     - new state
   * - k = 0 to 125
     - entry (p - 1 - k) mod 128
   * - 126 (above and to the right)
     - ``line_above_right``
   * - 127 (above)
     - ``line_above``

A pixel continues the run on its left when that run is labeled, and then joins
its label with the label above and to the right. Otherwise it starts a run,
takes the lowest of the labels above, and joins the two that differ (only the
upper left and upper right can hold different roots, because neighbouring
labels of one row are always equal). With no label above, it is issued the
next label. After label 255 the run is dropped: its pixels take label 0 up to
the run's end, join nothing, and set the frame's overflow flag.

A union keeps the lower label. In the cycle of the union the absorbed label is
replaced by the survivor in every line buffer entry, the three neighbour
registers, the run registers, the pending run and every run queue entry, so
every label that the front end reads is a current root (row R2 of
:doc:`../design_review`). Every line buffer group and every queue entry's op
and target are clocked in a union cycle for this reason. Two unions never fall
on neighbouring beats, because the pixels above two neighbouring pixels that
are both labeled belong to one run.

A run accumulates its columns, row and area in registers. At its end (the
first background beat after it, or column 127) it is compared with the pending
run, which holds the last run that ended. If both have the same root they are
combined. Otherwise the pending run enters the queue as a merge and the new run
becomes pending. One cycle after the last beat of the frame the pending run
enters the queue with the end mark. A union enters the queue as an absorb of
the absorbed label into the survivor. A beat therefore pushes at most one
entry, and the push of the end mark falls in a cycle in which the first beat
of the next frame pushes nothing.

Run queue
---------

The queue holds 32 entries of 62 flops. Only the target label follows unions,
and the absorbed label of an absorb entry never does, since it is not a root
any more. Each entry has two clock gates. Its payload (end mark, absorbed label
and box, 52 flops) loads only on its push. Its op and target (10 flops) load on
its push, on a union and when the entry converts at the head of the queue.

.. list-table::
   :header-rows: 1

   * - entry
     - fields
     - engine work (port cycles)
   * - merge
     - root, box, area (15 bits)
     - 2 (read and write the root's entry)
   * - merge with end mark
     - as merge
     - 3 (merge, then the end of the frame)
   * - absorb
     - absorbed label, survivor
     - 4 (pull the absorbed entry, then carry it into the survivor)
   * - end
     - none
     - 1

Blob-list engine
----------------

Every entry operation reads a label's entry and writes it two cycles later.
The word read at edge 0 is captured beside the macro at edge 1 and used from
edge 1 on, with no logic in front of the capture register. A read may be issued
in a cycle only if no read was issued two cycles before, so the port carries
the pattern read, read, write, write and is busy in every cycle while the
queue holds work. When a read hits the label that the previous operation is
about to write, the engine takes that operation's write data instead of the
read word.

.. list-table::
   :header-rows: 1

   * - operation
     - read
     - write
   * - merge into root r
     - entry r and table word r
     - entry r = stored entry (if written this frame) combined with the run
   * - pull of absorbed label a
     - entry a and table word a
     - entry a = absorbed word (bit 43 alone); the stored entry is kept in
       the carry register
   * - carry into survivor s
     - entry s and table word s
     - entry s = stored entry (if written this frame) combined with the carry

A combined box takes the smaller minima and larger maxima, and the areas add.
An absorbed entry reads exactly ``0x0800_0000_0000``. An absorbed label that
was never written still gets its pull, so entries 1 to L are all written during
the frame. The end mark waits until the pipeline is empty, then pushes the
frame into the handoff queue, samples ``wall_left`` and ``wall_right`` there and
moves the engine to the other list.

Equivalence table
-----------------

The table holds one word per label of the frame that the engine is working on.
Its reader is the engine. The word read with an entry tells whether the entry
already holds data of this frame, so the engine never combines a word left
from an earlier frame and needs no clearing of the blob list.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - written
   * - 7:0
     - survivor at absorption; the label itself while it is a root
     - at initialization and by every entry write
   * - 8
     - entry written in this frame
     - 0 at initialization, 1 by every entry write
   * - 9
     - list of the frame (0 = A, 1 = B)
     - at initialization and by every entry write
   * - 10
     - absorbed
     - 1 by the pull
   * - 15:11
     - 0
     -

Each label is initialized (written flag 0) after it is issued, in a cycle in
which the engine writes no entry. The engine reads a label only once its
initialization is done, and initialization of a new frame starts only after
the end mark of the previous frame has left the pipeline, so frame k+1 never
overwrites a word that frame k still reads. Port A reads at most once a cycle
and port B writes at most once a cycle, and a read never meets a write to the
same word in one cycle. The engine can never read a stale root, because every
target it reads comes from the queue, which follows every union, and an
operation in flight that a later union overtakes is followed by that union's
pull, which reads its result. In simulation, assertions check on every read
that the word belongs to this frame and list, names the label itself and is
not absorbed.

Access rates
------------

The blob-list port carries at most one access a cycle by construction, and
the table one read and one write. The demand of an image is set by its
pushes:

- A row has at most 64 runs, and a run ends at most every second beat, so merges
  alone ask for at most 128 accesses in 128 cycles, exactly the port's rate.
  Vertical stripes one pixel wide reach this and never raise ``throttle``.
- Unions fall at most every second beat and cost four accesses each, so rows of
  one-pixel runs that each join two labels above ask for two accesses a cycle.
  This is the worst case. A frame has at most 254 unions, so the excess is at
  most 508 accesses a frame, and ``throttle`` takes it from the pixel rate.
- The table reads once with each entry read and writes once with each entry
  write or initialization, at most once a cycle each.

Throttle and queue depth
------------------------

``throttle`` is registered and is high while the work in the queue, counted as
in the run queue table, is 12 or more. Work that rises past 11 is at most 15
(one push of 4). The pixel input stops its stream in the cycle after
``throttle`` rises, and the background delays every beat by a fixed 13 cycles,
so at most 13 more beats arrive (see :doc:`pixel_in` and :doc:`background`).
They add at most 7 absorbs and 6 merges, 40 accesses, while the port drains at
least 13, so the work never exceeds 15 + 40 - 13 = 42. Every entry but the end
mark costs 2 or more, so the queue holds at most 22 entries of its 32 and never
overflows. An assertion checks that no push meets a full queue.

After the last beat of a frame the end mark is pushed one cycle later, the
queue drains and the engine hands off the list. At the last beat the work is at
most 42, one access a cycle, and the end mark and the engine's pipeline add 4
cycles, so the list is final within 46 cycles of the last beat, inside the 48
of the cycle budget. The images of the worst kind listed below drain in 10
cycles at most, because merges and unions never both reach their highest rate.

Lists and handoff
-----------------

The engine writes the list of its frame, and the tracker reads the list of
the frame that was handed off. Each macro takes the engine's address while the
engine reads or writes it, and the tracker's otherwise. ``list_read_data`` is
the capture register of the list that the tracker selected two cycles before.
The handoff queue holds two frames with their list, label count, overflow,
abort, line error and stray flags and the wall columns. An aborted frame is
labeled and handed off like any other.

Clock gates
-----------

The queue entries, the line buffer, the engine stages, the written, carried and
pending boxes and the list captures sit behind ``ptk_clock_gate`` instances
with ``scan_en`` as the test enable. ``table_capture`` (2 flops) loads on every
cycle. A gate is open only in the cycles in which its registers may take a new
value. In every other cycle the registers would load their own value, or a
value that nothing reads, so holding them changes no output.

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - gate
     - loaded when
     - held otherwise, because
   * - ``queue_end``, ``queue_source``, ``queue_blob`` of entry I
     - 52
     - ``g_queue[I].u_payload_gate``
     - push into entry I
     - they are written only by a push
   * - ``queue_op``, ``queue_target`` of entry I
     - 10
     - ``g_queue[I].u_state_gate``
     - push into entry I, union, or conversion of entry I at the head
     - the target changes only by a union and the op only at the head
   * - line buffer entries of group G
     - 64
     - ``g_line_group[G].u_gate``
     - beat with ``line_pointer[6:3]`` = G, or union
     - an entry is written only at the pointer and renamed only by a union
   * - ``line_behind``, ``line_above``, ``line_above_right``
     - 24
     - ``u_near_gate``
     - beat
     - they move with the pixel stream, and a union always falls on a beat
   * - ``s1_*``
     - 63
     - ``u_s1_gate``
     - ``read_issue``
     - they are read only while ``s1_valid``, which follows ``read_issue``
   * - ``s2_*``
     - 63
     - ``u_s2_gate``
     - ``s1_valid``
     - they are read only while ``s2_valid``
   * - ``last_write_blob``
     - 43
     - ``u_write_gate``
     - ``s2_valid``
     - unchanged from release 1.3, where an enable held it
   * - ``carry_blob``
     - 43
     - ``u_carry_gate``
     - ``s2_valid`` with an absorb in stage 2
     - unchanged from release 1.3
   * - ``list_a_capture``, ``list_b_capture``
     - 44 each
     - ``u_list_a_capture_gate``, ``u_list_b_capture_gate``
     - the cycle after the list's memory enable was high
       (``list_a_accessed``, ``list_b_accessed``)
     - a macro's read data change only after an edge at which it is enabled
   * - ``pending_blob``
     - 43
     - ``u_pending_gate``
     - ``run_end``, without ``final_push`` or ``restart``
     - unchanged from release 1.3

The list captures therefore still take the word read at edge 0 at edge 1.
``list_a_accessed`` and ``list_b_accessed`` are registered copies of the two
memory enables, so the capture gates' enables come straight from flops. The
stage 2 data also drive the lists' write data, which therefore change less
often than in release 1.3 but are used only in a write. The share of workload
cycles in which each gate opens is given in :doc:`../clocking`.

Reset and restart
-----------------

``rst_n`` and ``restart`` clear the input registers, run state, pending run,
label count, queue pointers, work count, throttle, engine pipeline valid bits,
table initialization count, engine list and the handoff queue. ``rst_n`` alone
also clears ``line_pointer`` and the two list access flags, and sets
``pending_blob`` to the empty box. The line buffer entries, the neighbour
registers, queue entries, capture registers and pipeline data have no reset.

Only the distance between a write and a read of the line buffer matters, never
the pointer's value, so ``restart`` leaves the pointer running. It is reset so
that the group gates' enables and the write select are known from the first
beat in four-state simulation, and the access flags for the same reason at the
capture gates. Row 0 masks the line buffer and the neighbour registers, and
every label that row 1 reads was written during the 128 beats of row 0,
whatever the pointer's value. No queue entry is read before its push, and a
union that renames an entry outside the queue changes nothing that is read. A
capture register or pipeline stage is read only in the cycles after it was
loaded.

Verification
------------

The unit was checked with a Verilator harness against a Python implementation
of the specification's procedure, comparing every entry 1 to L, the label
count and the overflow flag. The source honoured ``throttle`` by sending up to
24 more beats after it rose, and some runs paused the stream at random and
applied random offsets. Every run matched. The harness is not kept in the
repository, and no record of these runs is in ``runs/``.

.. list-table::
   :header-rows: 1

   * - image
     - result
   * - dense random noise (densities 0.2 to 0.7)
     - match, largest queue 3 entries, no throttle
   * - chained unions within one row, continued below
     - match
   * - three bars joined by one run and continued below
     - match
   * - isolated pixels, more than 255 of them (overflow)
     - match, overflow flag set
   * - vertical stripes one pixel wide
     - match, no throttle, drain 10 cycles
   * - one-pixel runs joining two labels above each
     - match, throttle 460 cycles in two frames
   * - random expensive patterns in the last 4 to 40 rows
     - match, largest queue 10 entries, drain at most 8 cycles

Synthesis of the unit alone at the slow corner, with the macros' Liberty last,
gave the cell count below, before the clock gates of the power changes. It is
an estimate of synthesis only. The count of the whole design by unit at
``NUM_SLOTS`` = 24 gives the labeler 17,814 cells and 3,533 flops
(``runs/synthesis.rst``).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells
     - 17,637
   * - of which registers
     - 3,569
   * - clock gates
     - 8
   * - macros
     - two 256x48 lists, one 256x16 table

The routed netlist of cb36b2d holds 3,586 labeler flops and 88 labeler clock
gates (``runs/power.rst``, "Breakdown of the new base"), against 3,561 and 8 in
release 1.3's.

In the whole design the project testbench, the gate-level runs and the scan
shift passed in the release run (commit 6f62f7d, ``runs/release.rst``). On the
RTL of cb36b2d, with the clock gates, the testbench's eleven cases passed in
``make bench`` and the workload's 142 records matched the reference trace in
``make trace-check``. Gate-level and scan runs of that RTL are not covered
here. No formal proof of the drain bound was run.
