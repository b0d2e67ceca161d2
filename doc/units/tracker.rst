Tracker
=======

The tracker (``ptk_tracker``) takes one labeled frame at a time from the
labeler, reads its blob list once, associates every blob with a track slot at
one blob a cycle, and then sweeps the slots in ascending order to update them
and emit one record per valid slot, followed by the frame summary. It is
built from two modules: ``ptk_tracker`` holds the frame control, the
association pipeline and the sweep, and ``ptk_tracker_slot`` holds the state
of one slot behind its own clock gates. The function is defined in
:doc:`../specification` (Tracker, Output and back-pressure, Association
pipeline) and the record formats in :doc:`../interface`.

Ports
-----

All ports are in ``clk_core``. ``rst_n`` is the synchronised core reset, and
``restart`` returns the unit to its state after reset in one cycle.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - function
   * - ``scan_en``
     - 1
     - in
     - test enable of every clock gate
   * - ``cfg_min_area``, ``cfg_gate``, ``cfg_max_misses``
     - 8, 9, 4
     - in
     - ``DETECT.min_area``, ``DETECT.gate``, ``CTRL.max_misses``
   * - ``handoff_valid``, ``handoff_ready``
     - 1, 1
     - in, out
     - a frame is taken when both are high; ready is high only while the
       tracker is idle
   * - ``handoff_list``, ``handoff_labels``
     - 1, 8
     - in
     - list of the frame and number of labels issued (L)
   * - ``handoff_overflow``, ``handoff_abort``, ``handoff_line_error``, ``handoff_stray``
     - 1 each
     - in
     - frame flags
   * - ``handoff_wall_left``, ``handoff_wall_right``
     - 7, 7
     - in
     - wall columns of the frame
   * - ``list_read``, ``list_read_sel``, ``list_read_addr``
     - 1, 1, 8
     - out
     - blob list read, from registers
   * - ``list_read_data``
     - 48
     - in
     - entry registered beside the macro, used two cycles after ``list_read``
   * - ``list_release``
     - 1
     - out
     - one-cycle pulse, once per frame
   * - ``record_push``, ``record_data``, ``record_last``
     - 1, 64, 1
     - out
     - a record moves in this cycle; ``record_last`` marks the summary
   * - ``record_ready``, ``history_ready``
     - 1, 1
     - in
     - ``record_push`` is high only while both are high
   * - ``track_count``
     - 6
     - out
     - valid slots after the last sweep
   * - ``flag_overflow``, ``flag_slots_full``, ``flag_abort``, ``flag_line_error``, ``flag_stray``
     - 1 each
     - out
     - one-cycle pulses, one cycle after the summary that carries the flag
       has moved

Registers
---------

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - clock
     - written
   * - slot measurement (``opened``, track number, ``mx``, ``my``, area)
     - 33 a slot
     - measurement gate of the slot
     - in A4, when the slot wins or is opened
   * - slot track state (``px``, ``py``, ``vx``, ``vy``, ``qx``, ``qy``, age, misses)
     - 63 a slot
     - track gate of the slot
     - by the sweep, when it updates the slot
   * - ``valid``, ``claimed``
     - 2 a slot
     - ``clk``
     - A3 and the sweep; the only registers of the loop
   * - A2 blob registers (``blob_cx``, ``blob_cy``, ``blob_area``, box ``blob_cmin`` to ``blob_rmax``) and ``distance`` (9 bits a slot)
     - 52 + 9 a slot
     - blob gate
     - each cycle in which an entry is in A2
   * - ``pre``, ``blob_assoc``
     - 1 a slot, 1
     - ``clk``
     - every cycle
   * - A4 load (``load_slot``, ``load_new``, ``load_x``, ``load_y``, ``load_area``)
     - 1 a slot, 25
     - ``clk``
     - every cycle
   * - frame registers (list, labels, flags, ``wall_left``, ``wall_right``)
     - 27
     - frame gate
     - when a frame is taken
   * - frame number, next track number, blob count, opened count, slots-full flag
     - 16, 8, 8, 6, 1
     - ``clk``
     -
   * - sweep (``pending``, ``sweep_select``, ``survivors``)
     - 2 a slot, 6
     - ``clk``
     -
   * - record register (``record_full``, ``record_data``, ``record_last``)
     - 66
     - ``clk``
     -

Every register has the asynchronous reset. The frame, blob and slot registers
are not cleared by ``restart``, because nothing reads them before they are
written again: a slot is read only while it is valid, and the frame registers
only after a frame is taken.

Each slot has two clock gates (``ptk_clock_gate``, test enable ``scan_en``).
The measurement gate (33 registers) is enabled by the slot's ``load_slot``
bit, and the track gate (63 registers) by the sweep's select bit of the slot
while a record is formed. Both enables come from registers, so the gates have
almost a full cycle of setup. The slot state takes its data from two buses
shared by all slots: the A4 measurement and the sweep's next state.

Frame control
-------------

The tracker is idle until ``handoff_valid`` is seen. Taking a frame loads the
frame registers and clears the frame counts. Then:

.. list-table::
   :header-rows: 1

   * - frame
     - action
   * - L from 1 to 255
     - entries 1 to L are read on consecutive cycles; ``list_release`` is
       pulsed in the cycle after the read of entry L; three cycles later the
       sweep starts
   * - L = 0
     - ``list_release`` is pulsed at once and the sweep starts; every valid
       track coasts or closes
   * - aborted
     - ``list_release`` is pulsed at once; no association and no sweep, only
       the summary, with blob, label and opened counts of 0 and the valid
       track count of the last sweep

The next frame can be taken in the cycle after the summary has been loaded
into the record register. The frame number is the tracker's own count of
frames taken since restart, incremented when each summary is formed. It equals
the frame number of the specification, because the labeler hands off every
frame, aborted ones included.

Association pipeline
--------------------

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - A0
     - ``list_read`` and ``list_read_addr`` high from registers
   * - A1
     - the labeler registers the macro word
   * - A2
     - from ``list_read_data``: centroid ``cx = cmin + cmax``,
       ``cy = rmin + rmax``; for every slot
       ``d_i = |cx - qx_i| + |cy - qy_i|``, the gate test ``d_i <= cfg_gate``,
       ``pre_i = valid_i & in gate & root``, where root means not absorbed and
       area at least ``cfg_min_area``; registered with the box, the area
       (saturated to 255) and ``d_i[8:0]``
   * - A3
     - precedence matrix, candidates, winner or allocation, ``claimed`` and
       ``valid`` updated; the one-hot load vector, ``load_new`` and the
       measurement registered for A4
   * - A4
     - the measurement gate of the winning or opened slot fires; an opened
       slot also takes ``opened = 1`` and the next track number, which then
       counts up

Only the nine low bits of ``d_i`` are kept. A slot with a larger distance
fails the gate test (``cfg_gate`` is at most 511), and ``beats_ij`` is only
looked at where both slots are candidates. An absorbed entry or a root below
``cfg_min_area`` gives ``pre = 0`` for every slot and ``blob_assoc = 0``, so it
passes A3 as a bubble.

The wall columns (``wall_left``, ``wall_right``) and the blob box are held in
registers next to A3 although no logic of this revision reads them. They are
there for a near-wall term of the allocation condition, which needs them in A2
beside the loop, and synthesis keeps them since the third whole sign-off run
(commit bdd4a1a, ``runs/signoff.rst``).

A3 and the loop
---------------

``beats_ij`` is ``d_i <= d_j`` for i < j and ``d_i < d_j`` for i > j, so one
comparator ``nearer_ij`` (i < j) serves both orders and there are
N(N-1)/2 of them (496 at 32 slots), all fed from A2 registers. Then:

- ``cand_i = pre_i & ~claimed_i``
- ``winner_i = cand_i & AND over j != i of (~cand_j | beats_ij)``
- ``open_blob = blob_assoc & ~OR(cand)``
- ``open_slot_i = open_blob & ~valid_i & AND over j < i of valid_j`` (lowest
  free slot, a log-depth prefix)
- ``claimed_i <= claimed_i | winner_i | open_slot_i``,
  ``valid_i <= valid_i | open_slot_i``
- ``slots_full`` is set when ``open_blob`` is high and every slot is valid

The sweep clears ``claimed_i`` and, for a closed track, ``valid_i``, through
one AND at the end of the same expressions. ``restart`` clears both.

The loop runs from ``claimed`` and ``valid`` through ``cand``, the wide AND
and the allocation back to ``claimed`` and ``valid``. In logic levels it is:
candidate (1), pass term (1), 32-input AND (3 to 4), winner or open slot
(1 to 2), mask update (2), about 9 to 10 cells plus the fanout buffers of
``cand`` (each ``cand_j`` drives N - 1 pass terms). The allocation side
(``valid`` through the lowest-free prefix and ``OR(cand)``) runs beside it and
is no deeper. The wall-margin revision's near-wall flag, registered in A2,
adds one input to the AND that forms ``open_blob`` (:doc:`../eco`), and
lengthens the worst loop path by about 0.2 ns (``runs/eco.rst``).

Sweep
-----

The sweep starts once the last entry has left A3. Its first cycle copies
``valid`` into ``pending`` and selects the lowest valid slot. Each update
cycle then reads the selected slot through a one-hot AND-OR multiplexer,
computes its next state and record, loads the record register, writes the
slot's track gate, clears its ``claimed`` bit (and ``valid`` when it closes),
and selects the next slot from ``pending``. An update needs an empty record
register, so the sweep halts while ``record_ready`` or ``history_ready`` keeps
a record waiting.

.. list-table::
   :header-rows: 1

   * - state (record bits 62:61)
     - condition
     - next state
     - area in the record
   * - new (0)
     - claimed and opened
     - p = m, v = 0, q = m, age = 0, misses = 0
     - measurement
   * - matched (1)
     - claimed, not opened
     - v = m - p, p = m, q = 2m - p(old), age + 1, misses = 0
     - measurement
   * - coasting (2)
     - not claimed, misses + 1 <= ``cfg_max_misses``, q in 0 to 254 in both
       axes
     - p = q, q = q + v, age + 1, misses + 1
     - 0
   * - closed (3)
     - not claimed, otherwise
     - p and v kept, age + 1, slot freed
     - 0

Age saturates at 31 and misses at 15. The record carries the state after the
update: the new position, the new velocity saturated to -64..63, the new age,
and the track number. ``opened`` is only read together with ``claimed``,
because every claim in A4 writes it.

After the last slot (or at once when no slot is valid) the summary is loaded
into the record register. Its valid track count is the number of slots that
stayed valid in the sweep (``survivors``). ``survivors`` is not touched by an
aborted frame, so its summary reports the count of the last sweep.
``track_count`` and the flag pulses are taken from the summary as it moves.

Cycle budget
------------

With a frame taken in cycle 0 and L entries, the entries are read in cycles 1
to L, the sweep starts in cycle L + 4, and each record takes two cycles
because the history is busy for one cycle after every record. With S valid
slots the summary moves in cycle L + 4 + 2S + 2, and ``m_axis`` carries it one
cycle later.

.. list-table::
   :header-rows: 1

   * - part
     - cycles
     - figure for L = 255
   * - association, frame taken to sweep start
     - L + 4
     - 259 (budget 260)
   * - sweep, start to summary moved
     - 2S + 2
     - 66 at 32 slots, 74 at 36 (budget 74)
   * - output buffer
     - 1
     - 1

Checks
------

Lint (``verilator --lint-only -Wall``) is clean for ``ptk_tracker`` at
``NUM_SLOTS`` 24, 32 and 36 and for ``ptk_track_out``. The waivers are the
unused bits 47:44 of ``list_read_data`` (reserved, 0) and the wall and box
registers held for the near-wall term.

The unit was simulated alone in Verilator with the clock-gate model, a blob
list that answers two cycles after each read, a history that is busy for one
cycle after each record, and ``ptk_track_out``. A model of the Tracker section
in the same harness predicted every record, and each ``m_axis`` transfer was
compared with it. The harness is a scratch check and is not kept in the
repository, and no record of its runs is in ``runs/``. The project testbench
exercises the unit at the top level (:doc:`../verification`).

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - nearest track wins
     - pass
   * - equal distances go to the lower slot
     - pass
   * - a claimed slot is skipped and the next nearest takes the blob
     - pass
   * - entries below the minimum area and absorbed entries are bubbles
     - pass
   * - coasting, closing after ``max_misses``, then the lowest free slot is opened
     - pass
   * - crossing particles (track at y = 100 moving +16, still track at y = 124)
       keep their numbers
     - pass
   * - 34 blobs with 32 slots: slots full, two blobs dropped
     - pass
   * - aborted frame: summary only
     - pass
   * - 255 entries: summary on ``m_axis`` 327 cycles after the frame was taken
     - pass
   * - 60 random frames with random history and output stalls, random
       configuration and aborts
     - pass, 1,750 records in all
   * - restart in the middle of the stream
     - pass

The same harness failed on a copy of the RTL in which ties went to the higher
slot. In the whole design the project testbench, the gate-level runs and the
scan shift passed in the release run (commit 6f62f7d, ``runs/release.rst``).

Synthesis
---------

The unit was synthesized alone at the slow corner (1.08 V, 125 C) with the
technology LEF, an 8.5 ns clock, 0.25 ns uncertainty and a 5% late derate.
These figures come from the synthesis estimate of the layout and are
estimates.

.. list-table::
   :header-rows: 1

   * - ``NUM_SLOTS``
     - cells
     - registers
     - clock gates
   * - 24
     - 16,345
     - 2,865
     - 50
   * - 32
     - 23,684
     - 3,753
     - 66
   * - 36
     - 27,728
     - 4,197
     - 74

A slot adds about 920 cells between 24 and 32 slots and about 1,010 between 32
and 36, because the precedence matrix grows with the square of the slot count
(N - 1 comparators for each added slot). At 32 slots, registers are 3,753 of
the cells and the matrix, the distances and the sweep multiplexer most of the
rest. These syntheses of the unit alone are not recorded in ``runs/``. The
count of the whole design by unit gives the tracker 16,766 cells and 2,866
flops at 24 slots, and about 955 cells a slot between 24 and 32
(``runs/synthesis.rst``).

.. list-table::
   :header-rows: 1

   * - path at 32 slots
     - arrival
     - cells
   * - A2: ``list_read_data`` to ``pre`` and ``distance``
     - 7.9 ns of 8.5, met by the estimate
     - 35 to 40, of which about 8 are fanout inverters and buffers
   * - matrix: ``distance`` to ``claimed``
     - 6.65 ns, limit 7.65 (90%)
     - 25
   * - loop: ``claimed`` to ``claimed``
     - 4.09 ns, limit 4.25 (half)
     - 16, of which 5 are fanout buffers
   * - sweep: ``sweep_select`` to slot state and ``record_data``
     - 7.7 ns
     - 22 to 24

Synthesis spends the slack of a path on area, so these depths follow the 8.5 ns
clock, not the least that the logic needs. The loop has only 0.16 ns to spare
against half the period before placement. The constraints must therefore hold
the loop to its own limit with a ``set_max_delay`` from ``claimed`` and
``valid`` to ``claimed`` and ``valid``, which is a tighter bound, not an
exception. In a trial with such a bound of 3.4 ns, which is not recorded in
``runs/``, the loop came out at 2.6 to 2.7 ns through 9 cells after the
register (the figure estimated above), and the unit at 24,763 cells. The bound
of the design is half the period, 4.25 ns in the released grade and 3.75 ns at
133.3 MHz. In the released grade the loop's worst path meets it with +0.724 ns
at sign-off (``runs/eco.rst``, run of commit cdc009d). The A2 path is deep
because the centroid, both absolute differences, their sum and the gate test
lie in one cycle, with ``list_read_data`` arriving from the blob lists in the
centre of the block.
