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

The F beat is registered on entry. The previous row is held in a 128-entry
shift register of 8-bit labels that moves one place on every beat, so that
entry 127 holds the pixel above the current one, entry 126 the pixel above
and to the right, and one further register the pixel above and to the left.
The entry at the head is the label of the pixel to the left. Row 0, column 0
and column 127 mask the neighbours that lie outside the frame. The shift
register sits behind eight clock gates of 16 entries (128 flops) each, enabled
by a beat.

A pixel continues the run on its left when that run is labeled, and then joins
its label with the label above and to the right. Otherwise it starts a run,
takes the lowest of the labels above, and joins the two that differ (only the
upper left and upper right can hold different roots, because neighbouring
labels of one row are always equal). With no label above, it is issued the
next label. After label 255 the run is dropped: its pixels take label 0 up to
the run's end, join nothing, and set the frame's overflow flag.

A union keeps the lower label. In the cycle of the union the absorbed label is
replaced by the survivor in every line buffer entry, the upper left register,
the run registers, the pending run and every run queue entry, so every label
that the front end reads is a current root. Two unions never fall on
neighbouring beats, because the pixels above two neighbouring pixels that are
both labeled belong to one run.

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

The queue holds 32 entries in flops. Only the target label follows unions, and
the absorbed label of an absorb entry never does, since it is not a root any
more.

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

Reset and restart
-----------------

``rst_n`` and ``restart`` clear the input registers, run state, pending run,
label count, queue pointers, work count, throttle, engine pipeline valid bits,
table initialization count, engine list and the handoff queue. The line buffer,
queue entries, capture registers and pipeline data have no reset. Row 0 masks
the line buffer until each entry is written, and no queue entry or pipeline
stage is used before it is written.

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

Synthesis of the unit alone at the slow corner, with the macros' Liberty
last, gave the cell count below. It is an estimate of synthesis only. The
count of the whole design by unit at ``NUM_SLOTS`` = 24 gives the labeler
17,814 cells and 3,533 flops (``runs/synthesis.rst``).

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

In the whole design the project testbench, the gate-level runs and the scan
shift passed in the release run (commit 6f62f7d, ``runs/release.rst``). No
formal proof of the drain bound was run.
