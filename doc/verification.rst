Verification
============

The design is verified at the top level by one self-checking testbench,
``tb/ptk_tb.sv`` (module ``ptk_tb``), which instantiates ``ptk`` once as ``dut``
with its default ``NUM_SLOTS``. The testbench is written from
:doc:`specification` and :doc:`interface` and uses only the ports. Expected
records come from the reference model (:doc:`reference_model`), whose case
generator writes one folder per case under ``tests/cases/``. The testbench
reads nothing inside the design, writes no file and calls no foreign code.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - part
     - function
   * - clocks
     - ``clk_core`` from ``+period_ns`` (8.5 ns when absent), ``clk_fabric`` at
       16.666 ns, started 3.1 ns late so that the edges of the two clocks
       drift against each other
   * - resets
     - both resets low from time 0 for five ``clk_fabric`` cycles at the start
       of every run, and the run's own resets as listed below
   * - AHB-Lite master
     - one transfer at a time, address phase, then data phase until
       ``ahb_hreadyout``; ``ahb_hready`` is tied to ``ahb_hreadyout``
       (single slave); OKAY and ERROR are told apart and an ERROR must take
       two cycles
   * - pixel source
     - plays ``stream.hex``: idle cycles before each beat as the case gives
       them, every beat held until it is taken
   * - record sink
     - drives ``m_axis_tready`` (always high, short random bursts low, or held
       low) and compares every transfer, data and ``m_axis_tlast``, with the
       next line of ``records.hex``
   * - stream checks
     - on ``m_axis``: ``m_axis_tvalid`` never falls and ``m_axis_tdata`` and
       ``m_axis_tlast`` never change while a record waits for
       ``m_axis_tready``; no record while none is expected, and none beyond
       the last; both ``s_axis_tready`` and ``m_axis_tvalid`` low while
       ``rst_core_n`` is low; no pixel taken before ``CTRL.enable`` is written;
       a record offered while ``m_axis_tready`` is held low
   * - bus checks
     - ``ahb_hreadyout`` high and ``ahb_hresp`` low between transfers and
       during the fabric reset; an ERROR first cycle is always followed by the
       second; no transfer waits more than 4,000 ``clk_fabric`` cycles; an
       IDLE or BUSY address phase with ``ahb_hsel`` high answered at once
       with OKAY and without effect
   * - watchdog
     - every run ends with a failure after a cycle budget set from the case
       size

All signals that the testbench drives change on the falling edge of their
clock, and the testbench samples the design's outputs on the falling edge,
so the design's registers and the testbench never race. A transfer is counted
at the rising edge that follows the falling edge on which valid and ready were
both seen.

Every run starts the same way. ``STATUS.slots`` is read and must equal the
``NUM_SLOTS`` that the case was generated for. The register writes of
``config.hex`` are applied in order, each control register is read back
through its field mask, and the last write enables the datapath. The stream is
then offered at once, so the source waits while the banks are cleared. After
the last beat the testbench waits for the records for up to the number of idle
cycles given in ``meta.hex``. In every run that plays a case file with a
``status.hex``, ``WALLS`` and ``OFFSET`` are read after each frame's summary
and compared with that frame's line. The end state is then checked:

- every record of ``records.hex`` arrived, in order, and no other;
- the number of start-of-frame beats taken and ``FRAME.count`` equal the
  frames started in ``meta.hex``;
- ``STATUS`` shows enabled, not clearing, ``NUM_SLOTS`` slots and the valid
  tracks of the last summary;
- writes of all ones to ``STATUS``, ``FRAME``, an unused address and both
  words of the last history slot change nothing that is read afterwards;
- ``ERRORS`` equals the OR of the flags of every summary in the case
  (overflow, slots full, aborted, line, stray), keeps the other flags when
  1 is written to the lowest one, and reads 0 after writing 1 to every flag;
- ``HISTORY`` gives the number of records since the core reset (at most 256)
  and the next slot, and the last slot written holds the last summary.

A run passes when its last line is ``BENCH PASS``. Every mismatch prints a
line starting ``BENCH FAIL`` with the case, the frame (counted in summaries
received), the record index and the expected and received words, and raises
``$error``.

Running
-------

The runs are selected by ``+test=NAME``. The sign-off adds ``+period_ns``
with the period of ``clk_core`` from the level's design description, 8.5 ns
from ``design.json`` for the released grade and 7.5 ns for the 133.3 MHz
grade. The grade's description is ``build/ptk_133/design.json``, which
``scripts/level_design.py`` writes from ``design.json`` and
``constraints/period_ptk_133.sdc`` (``make LEVEL=ptk_133 level-design``), and
each revision's description takes the period of its grade in the same way.
The testbench itself is the same for every level, and so are its cases and its
limits, which count ``clk_core`` cycles. The gate-level runs of sign-off use
each level's own netlists. The testbench reads the case files relative to the
project's root, so it is started from there. A run by hand, with the
simulator, the kit's SRAM models and the clock gate model:

.. code-block:: sh

   verilator --binary --timing -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal \
     --top-module ptk_tb -Mdir build/bench/obj -o Vptk_tb \
     $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
     $SRAM/RM_IHPSG13_2P_256x16_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
     $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
     $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
     tb/models/sg13g2_slgcp_1.sv rtl/*.sv tb/ptk_tb.sv
   build/bench/obj/Vptk_tb +test=workload +period_ns=8.5

with ``SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog``. The
simulator stops at the first ``$error``; ``+verilator+error+limit+100`` lets a
run go on and list further mismatches. ``+cases=DIR`` reads the case folders
from another directory.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 10 56 20

   * - run
     - case
     - what it checks beyond the common checks
     - answers
   * - ``workload``
     - workload
     - Back-to-back frames with ``s_axis_tvalid`` high throughout (idle cycles
       in the case are ignored) and ``m_axis_tready`` always high. Prints
       ``FIGURE frame_cycles`` (largest number of cycles between the first
       pixels of consecutive frames) and ``FIGURE record_latency`` (largest
       number of cycles from a frame's pixel (127, 127) to the transfer of its
       summary). Fails above 16,384 or 600, or if any frame's latency was not
       measured. This run's activity gives the power figure.
     - R1, R3, throughput and latency
   * - ``registration``
     - registration
     - Walls and meniscus move between back-to-back frames, so frame k+1's
       blobs are right only with frame k's offset. Learning frames with the
       scene offset dr = +3, then dr = 0: rows never learned must not become
       foreground. The meniscus search reaches row 127, and the last frame
       has no row step at all, so its meniscus must be the window's first
       row (``WALLS``).
     - R1, S2
   * - ``labels``
     - labels
     - The 27-pixel blob of chained unions within one row, three bars joined
       by one run and continued below, U shapes, diagonals and blobs touching
       the window edges: boxes and areas through the records.
     - R2
   * - ``crossing``
     - crossing
     - Two crossing tracks (one moving 16 half pixels a frame, one still), and
       constant-speed particles missed for one and for two frames, whose
       velocity must be unchanged when they reappear.
     - R3, S1
   * - ``malformed``
     - malformed
     - An early start of frame before the meniscus row (abort, filler beats,
       the next frame keeps the previous offset), ``s_axis_tlast`` on the
       wrong column and missing, stray beats before a start of frame, idle
       gaps on the source. The summary flags through ``ERRORS``.
     - S5
   * - ``overflow``
     - overflow
     - More than 255 labels in a frame, more particles than ``NUM_SLOTS``, and
       tracks closing after ``CTRL.max_misses``. The overflow and slots-full
       flags through ``ERRORS``.
     -
   * - ``stall``
     - stall
     - An image whose runs need more than one labeler memory access a cycle.
       ``s_axis_tready`` must fall inside a frame (the cycles with a pixel
       offered and not taken are counted and printed per frame), and the
       records must still match. After a frame with three labels, hook
       shapes whose new label is absorbed on its next pixel, while list
       entries of the same list two frames before still hold blobs.
     -
   * - ``backpressure``
     - short
     - ``m_axis_tready`` low in random bursts of up to seven cycles, and from
       the start of frame 1 held low for more than a frame until the pixel
       port has stopped on a start of frame for 256 cycles or more (no blob
       list free). Fails if that stop is not seen within six frames, or if
       no record is offered during the hold. Records must match exactly.
       The hold is then played twice more after a restart, from the first
       pixel and with no random bursts, until the port has stopped for 256
       cycles. The first replay ends the hold at an even cycle counted from
       the first pixel and the second at an odd one, so the frame queued
       second in the labeler's handoff (frame 4) is taken after a wait of
       either parity. Each replay is cut after that frame's summary.
     -
   * - ``core_reset``
     - short
     - ``rst_core_n`` alone for about 17 ``clk_fabric`` cycles while pixels
       are taken, a record waits on ``m_axis`` and a history read is pending.
       The pending read must end with a two-cycle ERROR within six
       ``clk_fabric`` cycles, a new read during the reset with ERROR, and both
       stream handshakes must stay low. In the first cycle after the release a
       pixel (start of frame) is offered, ``m_axis_tready`` is high and a read
       of CTRL starts: the read may end with ERROR until the fabric sees the
       core out of reset, then must return the reset value, and the pixel must
       not be taken before enable. All registers are then read for their reset
       values, including ``HISTORY`` (0) and two unused addresses. A core
       reset of the minimum width (three ``clk_fabric`` cycles) falls 1.7 ns
       into a pending read, which must end with ERROR within six cycles, and
       back-to-back reads after the release must reach OKAY within eight
       transfers. IDLE and BUSY address phases to ``DETECT`` and ``RANGE``
       follow. The case is then played until frame 2 is 6,000 beats in,
       ``CTRL.enable`` is cleared (no pixel may be taken and no record offered
       for 400 cycles, ``STATUS.enabled`` 0), and a restart plays it in full.
       Last, with ``m_axis_tready`` held low, a frame is streamed until a
       record is offered, enable is cleared and, 100 cycles later, written 1
       again: the record on offer must stay offered through the restart and
       be the next one transferred once ``m_axis_tready`` rises, and the case
       then plays in full.
     - R6, S3
   * - ``fabric_reset``
     - short
     - During the sweep of the frame with the most records, a read of a
       history slot being written is pending when ``rst_fabric_n`` falls for
       four ``clk_fabric`` cycles. Pixels must be taken during the reset. A
       write to DETECT (the gate field changed) is presented for the first
       rising edge of ``clk_fabric`` after the release and must end with OKAY
       and DETECT the new value, or with ERROR and DETECT unchanged, after
       which it is written again and must end with OKAY. Reads of
       DETECT, CTRL, WINDOW and of the first history records follow, each of
       which must return its own word and DETECT the new value. DETECT is then
       restored; the gate is used only in association, which for that frame
       has already ended. The records must match throughout.
     - R5
   * - ``history``
     - history
     - Every slot the case will write is read before the stream starts.
       ``m_axis_tready`` is held low, and each record of a sweep in turn is
       let into the history at a chosen ``clk_core`` cycle while its slot is
       read, low word then high word or high word then low word. Every
       offset from before the first read to after the pair's answer must be
       reached in both orders, and each pair is judged by the rule of
       :doc:`interface` (see below). At the end every record is read from
       the history and compared.
     - R4, S4

History reads against the sweep
-------------------------------

The ``history`` run holds ``m_axis_tready`` low from the start, so every sweep
stops with two records in the output buffer and the next one waiting. For
each pair of reads the testbench raises ``m_axis_tready`` for two cycles: two
records are transferred and the waiting one may enter the history in the
cycle after the first of these edges. That record must appear on ``m_axis``
after the second edge, or one edge later when a low-word read holds the port
in that cycle, else the run fails. The next record follows into the output
buffer two cycles later and the sweep stops again.

The offset of a pair is counted in ``clk_core`` cycles from the rising edge of
``clk_fabric`` that takes the first read's address phase to the first
``clk_core`` edge with ``m_axis_tready`` high. Offset 0 is the last core edge
before the address phase. Both edges are port events, and the core edge
count is checked against the simulator's time at the end of every pair. The
testbench predicts the offset from the clocks' phase, and the reached offset
is the measured one. Each word order gets one pair for every offset from -2
to two cycles after the latest answer of a pair of that order, counted the
same way, and the run fails if one is missing. The pairs go low word first
and high word first in turn, one record each.

Every pair is judged against the record's old contents, read before the
stream starts, and its new record from ``records.hex``. Old and new must
differ in both words. The checks follow :doc:`interface`:

- each word is the old or the new one;
- read low word first, the pair is one record, because the low-word read
  fetches both words and the high-word read returns the kept word;
- read high word first, each read fetches its own word, so the pair may hold
  the old high word with the new low word but never the new high word with
  the old low word;
- a read whose address phase is taken after the offset's edge returns the
  new word, and a read answered before it returns the old one.

Once both orders are complete, one more pair, low word first, lets the record
in after the low-word read has been answered and starts the high-word read
only after the record has appeared on ``m_axis`` and both its words are
written. The high-word read must return the kept old word. The same slot is
read afresh at the end of the run and must hold the new record.

``make bench`` runs ``history`` again with ``+history_last_offset=20``, which
stops the offsets at 20, and requires the run to fail on the offsets left
out. On commit 008f278 it fails with::

   BENCH FAIL history: low word first: 19 sweep offsets from -2 to 39 not reached

From commit 1818b1c ``make bench`` also runs ``history`` with
``+history_swap``, which judges every pair against its new record as the old
one and the old as the new, and requires five checks to fail: the last rule
above, for the first and the second read and for either outcome, and the
rule of the high-word-first order. They failed 103 times in that run. The
torn-record check fails on the altered copies below. Five guards have not
been seen to fail: a record that does not reach ``m_axis`` after its release,
old and new records that share a word, a word that is neither, no pair that
shows the kept word, and a core edge count that disagrees with the
simulator's time.

With the testbench of commit 008f278 (``make bench``, and the sign-off's bench
check with ``signoff run signoff/ptk.toml --only lock,design,bench -j 4``) the
run made these pairs on the ``history`` case:

.. list-table::
   :header-rows: 1

   * - order
     - pairs
     - offsets reached
     - latest answer (cycles)
     - outcome by offset
   * - low word first
     - 41 and the split pair
     - -2 to 38
     - 36
     - new record to 3, old record from 4
   * - high word first
     - 45
     - -2 to 42
     - 40
     - new record to 3, old high word with the new low word from 4 to 23,
       old record from 24

At offset 4 read low word first the record appeared one edge late, held by
the low-word read's first port cycle. The records let in are mostly from the
middle of a sweep. The first records of the sweeps of frames 2, 4 and 6 are
among them, and 174 of the 201 records of the case were used. The split pair
was made at offset 19. The sign-off's bench check measured 19.0 s for the
eleven runs together (``rtl_simulation_s``, limit 40 s), and its build of the
testbench ran ``history`` alone in 1.8 s, against 1.1 s for ``fabric_reset``
on the ``short`` case. The same check on commit 1818b1c measured 24.6 s, on a
machine with a load average of about 5.

The testbench of commit 008f278 was also built on two copies of the RTL
changed in ``ptk_history`` (in ``build/history-faults``): one without the
kept-word match, so that every high-word read fetches afresh, and one whose
low-word read fetches only the low word. Both fail at the first pair read low
word first whose record is written between the two reads::

   BENCH FAIL history: history slot 26, low word first, offset 4: torn record 201001e200000000 (old 0000000000000000, new 201001e290200109)

Rules the testbench adds
------------------------

The interface says that ``s_axis_tready`` stays low at a start of frame for
which no blob list is free. The ready register is computed a cycle ahead and
the skid buffer holds two beats, so the design can take the start-of-frame
beat and the beat after it before the port stops. The ``backpressure`` run
therefore accepts a stop with at most these two beats of the new frame taken,
provided that no further beat is taken for at least 256 cycles while
``m_axis_tready`` is held low. Nothing taken may be lost, which the record
comparison shows.

Results
-------

The runs were made on the RTL of commit 1e3bca9 with the simulator options
listed above, four runs side by side, with ``+period_ns=8.5``. Times are the
wall time of each run on the build machine. At 7.5 ns the same runs form the
133.3 MHz grade's ``bench`` check. In the sixth whole sign-off run (commit
737f744, ``runs/signoff.rst``) they passed with the same figures, 16,384
cycles a frame and records 68 cycles after the last pixel, in 19.1 s for the
grade and 23.4 s for its revision.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time (s)
     - figures and notes
   * - ``workload``
     - pass
     - 5.6
     - frame_cycles 16,384, record_latency 68; 142 records in 16 frames
   * - ``registration``
     - pass
     - 3.2
     - 40 records in 9 frames; WALLS and OFFSET after 9 frames
   * - ``labels``
     - pass
     - 2.4
     - 60 records in 6 frames
   * - ``crossing``
     - pass
     - 3.5
     - 52 records in 10 frames
   * - ``malformed``
     - pass
     - 2.8
     - 22 records in 8 frames
   * - ``overflow``
     - pass
     - 2.8
     - 130 records in 8 frames
   * - ``stall``
     - pass
     - 2.8
     - 58 records in 8 frames; ``s_axis_tready`` low for 465 cycles in
       frame 3 and 213 in frame 5
   * - ``backpressure``
     - pass
     - 2.1
     - the port stops for 256 cycles or more at frame 5, after 65,794 cycles of
       hold, with two beats of that frame taken. With the replays of commit
       8e39de7 the holds end at cycles 82,176 and 82,177 from the first
       pixel, and the run took 8.3 s in ``make bench``
   * - ``core_reset``
     - pass
     - 3.3
     - two ERROR responses after the long reset, one after the minimum-width
       reset, then OKAY; enable cleared in frame 2 at beat 6,009
   * - ``fabric_reset``
     - pass
     - 2.1
     - the write at the third edge after the release takes effect
   * - ``history``
     - pass
     - 2.1
     - 20 record reads during sweeps; the latched high word is returned after
       the slot was rewritten. From commit 008f278 the run plays the
       ``history`` case (87 pairs of reads, see above) and took 3.8 s in
       ``make bench``
   * - all
     -
     - 33
     - limit 40

The testbench now holds two further cases, which failed on the RTL before
commit d1902e0 and pass on it in ``make bench`` (11 of 11 runs, ``core_reset``
in 6.0 s and ``fabric_reset`` in 2.2 s, four runs side by side): at the end
of ``core_reset`` a restart while record ``8000000000000000`` is offered with
``m_axis_tready`` low, after which that record must be the next one
transferred; and in ``fabric_reset`` the write presented for the first rising
edge of ``clk_fabric`` after the release, which ended OKAY and took effect.

Both resets are first driven high for 1 ns and then lowered, so that the
asynchronous resets see a falling edge whatever the start state, and no output
is judged before that. Without it the runs failed at the gate level from
random and all-ones starts (``runs/signoff.rst``). In the release run (commit
6f62f7d, ``runs/release.rst``) the bench passed on the RTL (15 of 15 items, the
eleven runs in 21.5 s), on the synthesized and on the final netlist from three
random starts and from all ones (22 of 22), caught 30 of 30 mutants and 18 of
20 in control logic, and covered 98.7% of the lines and 96.8% of the branches.

The record comparison was seen to fail on a copy of the workload case with one
bit of record 40 inverted (frame 7, ``24384225a05f810d`` expected,
``24384225a04f810d`` received).

Trace comparison across the RTL history
---------------------------------------

The reference trace ``tests/cases/workload/trace.txt`` lists the 142
``m_axis`` transfers of the ``workload`` run (cycle from the first pixel taken,
``tlast``, ``tdata``). It was written from the frozen RTL of commit cc6ce64,
run by the testbench of commit fe29912, which adds the ``+trace`` print.
``make trace-check`` compares a run on the current RTL with it. A restructuring
of the RTL must leave this trace as the RTL first handed to synthesis gives it.
Both speed grades share the RTL, so the check is one of the RTL checks that
``make signoff`` runs once for every level, with ``+period_ns=8.5``.

The first synthesis in ``runs/synthesis.rst`` (commit cae0f9e, ``NUM_SLOTS`` =
32) counted 11,311 flops, 2,201 of them in ``u_registration``. It was made with
``make cells`` on an uncommitted working tree. The same synthesis by unit,
repeated on each commit with the synthesis script and constraints of cae0f9e,
on four threads in place of its eight (run folder
``build/rtl-history/forensics``), gives 11,296 flops (2,186 in
``u_registration``) on d667a2a and 791fe40, and 11,311 (2,201) on 765ef7a,
2458c3e and 0d3f9e7. The 15 flops are the ``column_read`` register that 765ef7a
adds, so the recorded synthesis already held 765ef7a. ``make cells`` was
committed after 765ef7a (3b4a8fa) and the record after 0d3f9e7. The cell counts
cannot tell 765ef7a, 2458c3e and 0d3f9e7 apart, because the count of a unit
whose RTL is unchanged differs by up to 69 cells between these trees
(``u_regs``), and the reruns do not repeat the record's counts of ``u_regs``
and ``u_history`` (292 and 516, against 428 to 497 and 599 to 627). An earlier
synthesis of the uncommitted units, which is not in ``runs/``, counted 11,296
flops. The comparison therefore starts at d667a2a, the first commit that holds
every unit. These commits changed ``rtl/`` from there to the freeze:

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 64

   * - commit
     - unit
     - class
     - reason
   * - 791fe40
     - tracker
     - restructuring
     - The slot distance ``|cx - qx|`` is a compare and a subtraction in place
       of a sign test on the difference. The 11-bit difference lies in -511
       to 767, so both give the same span. The rest of the commit is lint
       waivers.
   * - 765ef7a
     - registration
     - restructuring
     - The column sum is read into ``column_read`` one beat ahead of its
       update, so the update is an adder and a fan-out tree (estimated slack
       0.41 ns instead of a violation). A column comes back only 128 beats
       later, so the same sum is read.
   * - 2458c3e
     - background
     - restructuring
     - Alignment of one assignment. Its synthesis by unit gives the same
       netlist as 765ef7a.
   * - 0d3f9e7
     - labeler
     - functional fix
     - An operation waits only for its own label's table word to be
       initialized, no longer for every label issued so far, so a fast run of
       new labels no longer raises ``throttle``. It meets the specification's
       Labeler section, in which ``throttle`` rises only when unions ask for
       more than one list access a cycle, and the access rates of
       :doc:`units/labeler` (one-pixel vertical stripes never raise
       ``throttle``). No design review case covers it.
   * - cc6ce64
     - top
     - functional (size)
     - ``NUM_SLOTS`` from 32 to 24, the specification's slot count set from
       the first synthesis (Sizes). At ``NUM_SLOTS`` = 24 its RTL equals that
       of 0d3f9e7.

``make trace-history`` runs ``scripts/trace_history.py`` on the pairs in
``tests/cases/trace_history.txt``. Each tree is taken by ``git archive`` of its
``rtl/`` into ``build/rtl-history/make``, and ``NUM_SLOTS`` is set to 24 in its
copy of ``rtl/ptk.sv``, as cc6ce64 does. The older trees have a testbench from
commit 4e028bb on, but without the ``+trace`` print, so every tree is built
with ``tb/`` and ``tests/cases/`` of fe29912, the freeze's testbench and
workload case. The port lists of all trees are the same, so no tree needed an
adapter. Each runs ``+test=workload +trace +period_ns=8.5`` from the build of
``make trace-check``, and ``scripts/trace.py`` writes and compares the traces.
A restructuring pair must match, a fix pair is reported, and every tree must
also give the reference trace. The target needs the repository's full history
and took 72 s on four cores from an empty folder, with the script of commit
12c93ea. It then moves every transfer of 765ef7a one cycle later
(``--shift 765ef7a:1``) and requires the check to fail, which it does on both
pairs around that tree::

   FAIL  791fe40 -> 765ef7a (restructuring): TRACE MISMATCH at transfer 0: reference (16406, 1, '8000000000000000'), current (16407, 1, '8000000000000000')

The ``stall`` column comes from the same script on commit 12c93ea with
``--plusargs "+test=stall +trace +period_ns=8.5"`` and the ``stall`` case of
fe29912, 26 transfers in 6 frames. Its ``s_axis_tready`` figures are the
testbench's count of cycles with a pixel offered and not taken.

.. list-table::
   :header-rows: 1
   :widths: 18 14 30 38

   * - pair
     - class
     - ``workload``
     - ``stall``
   * - d667a2a to 791fe40
     - restructuring
     - match, 142 transfers, the last at cycle 262,208
     - match, 26 transfers
   * - 791fe40 to 765ef7a
     - restructuring
     - match
     - match
   * - 765ef7a to 2458c3e
     - restructuring
     - match
     - match
   * - 2458c3e to 0d3f9e7
     - functional fix
     - match
     - The same 26 words, 14 of them 225 cycles and 7 of them 525 cycles
       earlier. ``s_axis_tready`` is low for 465 cycles in frame 3 instead of
       690, and for 213 in frame 5 instead of 513.
   * - 0d3f9e7 to cc6ce64
     - functional (size)
     - match
     - match

No restructuring moved a transfer, and every one of the six trees gave the
reference trace. The fix of 0d3f9e7 leaves the workload trace unchanged, so
the reference trace also stands for the trees before it. The comparison
simulates two cases and proves nothing beyond them. No equivalence check was
run between the trees, and the tree of the earlier, unrecorded synthesis was
never committed and is not compared.

Lockstep comparison with release 1.3
------------------------------------

Changes made after release 1.3 for power must leave every output as release
1.3 with the two port repairs gives it, cycle for cycle, for any input. ``make lockstep`` checks this
by simulation. Its testbench, ``tests/lockstep/ptk_lockstep_tb.sv`` (module
``ptk_lockstep_tb``), instantiates release 1.3's top as ``ref13`` and the
working RTL's ``ptk`` as ``dut``, drives both from the same inputs and
compares all eight output ports at every falling edge of ``clk_core`` and of
``clk_fabric``, from the moment both resets are first asserted. The run ends
at the first difference with a line such as::

   BENCH FAIL workload: 1 mismatches, first at 562360.000 ns (clk_core cycle 66160, clk_fabric cycle 33743), port m_axis_tdata: release 1.3 18033290000009, working 18059a90000009

and otherwise with ``BENCH PASS``. The testbench judges only equality with
release 1.3, not the function, which the self-checking testbench covers.

Release 1.3's RTL is ``rtl/*.sv`` of commit 324a172 with every module name
prefixed ``ref13_``, and with the two port repairs applied from
``tests/lockstep/port_repairs.patch``: a record on offer at ``m_axis`` stays
offered across a restart, and the bridge's fabric side is released straight
from ``rst_fabric_n``. ``scripts/lockstep_reference.py`` writes it from the
repository's history into ``tests/lockstep/reference/``, where it is
committed, so that a checkout builds it without the history. Both tops share
the kit's SRAM models and the clock-gate model. At time 0 the testbench
writes the same random words into every memory of both tops (the four
background banks, both blob lists, the equivalence table and the history),
so that a history slot read before it is written returns the same word from
both. It reaches the memories through their instance paths, which a change
of the memory hierarchy must keep or update in the testbench. Registers
start at 0 in both tops. Both resets are held high for four ``clk_fabric``
cycles before they fall, so that every reset synchroniser holds 1 and its
output falls with the pin whatever the start state.

``scan_en`` and ``scan_mode`` are held at 0 and ``scan_in`` changes randomly
every ``clk_core`` cycle. The pixel data lines carry random values while
``s_axis_tvalid`` is low, and so do the AHB address, size and write data
outside a transfer's phases. The AHB master overlaps a transfer's address
phase with the data phase before it, uses NONSEQ and SEQ, presents IDLE and
BUSY with ``ahb_hsel`` high, and also sends transfers to a second slave on
the same bus, whose wait states hold ``ahb_hready`` low while the next
address phase to the block waits. A write or read to a register, an unused
address or the history window is drawn at random, and history reads mostly
come in pairs of one slot. ``m_axis_tready`` changes in phases of random
kind and length: always high, high in half of the cycles, high in most, or
held low for up to 20,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - stimulus
   * - ``workload``
     - The ``workload`` case as the self-checking testbench plays it, without
       idle cycles, with ``m_axis_tready`` high and no other bus transfer.
   * - ``random``
     - Eight generated frames: the vial of the case generator shifted by up
       to three pixels between frames, noise, up to 40 moving particles of
       random 4 x 4 shape that appear and vanish, and in three frames of ten a
       pattern that stresses the labeler (a grid of single pixels that uses
       up the labels, random speckle, rows of one-pixel runs that join
       labels above, or a few dense random blobs with many unions each).
       Beats come with random gaps, and bus transfers include rare
       writes of DETECT, WINDOW, RANGE and CTRL. In each run
       ``m_axis_tready`` is held low from the end of the fifth
       frame for 600 cycles, ``CTRL.enable`` is cleared while the next
       frame's pixels are taken and set again, and ``m_axis_tready`` rises 0
       to 15 cycles after that write, so that records are being transferred
       when the restart comes.
   * - ``faults``
     - As ``random``, and each frame may start early (abort), carry
       misplaced ``s_axis_tlast``, follow stray beats or lack its start of
       frame. The fourth frame always carries the grid, so the labels
       overflow.
   * - ``core_reset``
     - As ``random``, with ``rst_core_n`` alone asserted twice at a random
       point of a frame during bus traffic, for three to eleven ``clk_fabric``
       cycles, or until the bus is idle in half of the resets. The
       configuration is written again from the release on and retried while
       the bus answers ERROR, and the source starts a new frame.
   * - ``fabric_reset``
     - As ``random``, with ``rst_fabric_n`` alone asserted twice for three to
       eight ``clk_fabric`` cycles. A transfer in flight is dropped, and a new
       one is presented for the first rising edge after the release that a
       falling edge of ``clk_fabric`` precedes.
   * - ``case``
     - A case of ``tests/cases`` (``+case=NAME``) with its register writes,
       its own idle cycles or random ones, random ``m_axis_tready`` and
       random bus reads and writes that leave the control registers alone.

``tests/lockstep/runs.txt`` lists the 14 runs of ``make lockstep`` with their
seeds. ``scripts/lockstep_runs.py`` runs them four at a time and fails unless
every log ends with ``BENCH PASS`` alone. Besides the six kinds above, the
list holds a random run at the 133.3 MHz grade's period (``+period_ns=7.5``),
runs with other phases of ``clk_fabric`` (``+fabric_start_ns``), two random
runs (``+long_hold``) that hold ``m_axis_tready`` low until the pixel port
has stopped for 300 cycles at a start of frame with no free blob list, and a
run from random register values (``+verilator+rand+reset+2``), in which each
top starts from its own values. The design's assertions are turned off until
the resets fall, because the clocks run for four ``clk_fabric`` cycles before
that, and from a random start the labeler's check of the equivalence table
word (``rtl/ptk_labeler.sv``, line 664) fails at the first clock edge.

``make lockstep`` then runs ``make lockstep-fails``, which copies the working
RTL into ``build/lockstep/changed``, changes one comparison there by
``sed`` so that a merged blob box keeps the larger left column, checks that
the copy differs, builds the testbench on it and requires the ``workload``
run to end with ``BENCH FAIL``. It gives the line shown above. The test
command runs ``make lockstep``.

The figures below are from ``make lockstep`` on a clean clone of commit
b900d05, on the RTL that is still release 1.3's, with other work on the
machine (load average about 5). The 14 runs passed and took 169.1 s together,
46.0 s side by side with four jobs. The whole target, both builds and the
changed copy included, took 52.9 s. The counts are those of each run's
``LOCKSTEP`` lines. A stop is a run of cycles with a pixel offered and not
taken, and the table gives the longest.

.. list-table::
   :header-rows: 1
   :widths: 16 10 9 8 12 10 10 25

   * - run
     - ``clk_core`` cycles
     - pixels
     - longest stop
     - track records (new, matched, coasting, closed)
     - summary flags
     - bus transfers, ERROR
     - resets alone, access at the first edge
   * - ``workload``
     - 262,855
     - 262,144
     - 504
     - 15, 89, 17, 5
     - none
     - 4, 0
     -
   * - ``random_1``
     - 154,487
     - 131,072
     - 488
     - 29, 87, 28, 8
     - 6 slots full
     - 8,294, 0
     -
   * - ``random_2``
     - 165,929
     - 131,072
     - 2,347
     - 24, 27, 21, 0
     - 3 slots full, 1 stray
     - 8,663, 0
     -
   * - ``random_3``
     - 135,172
     - 131,072
     - 3,360
     - 45, 24, 0, 0
     - 2 slots full, 1 stray
     - 7,210, 0
     -
   * - ``random_133``
     - 164,551
     - 131,072
     - 484
     - 33, 60, 36, 10
     - 4 slots full
     - 6,124, 1
     -
   * - ``faults_1``
     - 117,459
     - 99,488
     - 488
     - 24, 54, 15, 0
     - 1 overflow, 3 slots full, 2 line, 2 stray
     - 6,324, 0
     -
   * - ``faults_2``
     - 150,632
     - 105,535
     - 7,545
     - 24, 27, 9, 0
     - 2 aborted, 1 overflow, 2 slots full, 3 line, 3 stray
     - 7,840, 0
     -
   * - ``core_reset_1``
     - 170,251
     - 143,708
     - 590
     - 62, 11, 9, 2
     - 2 slots full
     - 9,157, 9
     - 2 core, 2
   * - ``core_reset_2``
     - 184,502
     - 147,646
     - 590
     - 24, 16, 4, 0
     - 1 slots full
     - 9,615, 6
     - 2 core, 2
   * - ``fabric_reset_1``
     - 154,047
     - 131,072
     - 488
     - 30, 96, 18, 8
     - 6 slots full
     - 8,287, 0
     - 2 fabric, 2
   * - ``fabric_reset_2``
     - 163,050
     - 131,072
     - 488
     - 31, 63, 20, 11
     - 5 slots full
     - 8,508, 0
     - 2 fabric, 2
   * - ``case_malformed``
     - 236,772
     - 117,313
     - 13,768
     - 3, 11, 0, 0
     - 1 aborted, 2 line, 2 stray
     - 9,186, 0
     -
   * - ``case_overflow``
     - 196,540
     - 131,072
     - 504
     - 24, 32, 44, 22
     - 1 overflow, 2 slots full
     - 10,512, 0
     -
   * - ``case_stall``
     - 140,160
     - 131,072
     - 504
     - 27, 14, 6, 3
     - none
     - 6,293, 0
     -

On the files of commit d1902e0, with the port repairs in both tops and the
first transfer after a fabric reset presented for the first rising edge, the
14 runs passed again in 162.2 s together, 43.6 s with four jobs, and each
``fabric_reset`` run made one access at the first edge after a fabric reset.
The table keeps the figures of b900d05.

Apart from the memories at time 0, the testbench uses only the ports, so it
cannot show which internal states the runs reach, such as the depth of the labeler's run queue
or how often ``throttle`` is raised. It does not reach: test mode
(``scan_en`` and ``scan_mode`` stay 0), resets shorter than three
``clk_fabric`` cycles, both resets together after the first, a core period
other than 8.5 and 7.5 ns, ``NUM_SLOTS`` other than 24, and a value of
``DETECT``, ``WINDOW`` or ``RANGE`` written while a case plays. Like every
simulation here it runs without delays and in two states, so glitches on
gated clocks and unknown values are not compared, and it compares the RTL
only, not netlists.

Copies of the working RTL with one change each, made by hand, were also run
through the 14 runs at commit b900d05. Removing the renaming of the run queue's targets on a
union, or of the label behind the line buffer, failed no run. In the first
copy the labeler writes a merge into the entry of the absorbed label, and its
list writes differ from release 1.3's from cycle 45,929 of ``fabric_reset_2``
on, but the queued absorption then carries that entry into the survivor and no
port differs. Neither change is shown to be harmless in general, and the
lockstep bench does not check these two paths. Removing the renaming in the
line buffer itself failed 12 runs, a throttle threshold of 13 work units in
place of 12 failed 5, ERRORS decoded at the wrong address failed 11, and a
history that never returns the kept high word failed 13.

Not covered
-----------

- ``STATUS.clearing`` and ``STATUS.learning`` are not timed.
- The outcome of a write in flight when the fabric domain resets (complete
  in full or not at all) is not checked; the reset in ``fabric_reset``
  drops a read.
- A write-1-to-clear of ERRORS in the cycle in which a summary raises the
  same flag is not exercised.
- ERRORS is compared with the flags of the whole case at the end of each run,
  not after each summary. ``WALLS`` and ``OFFSET`` are not checked in the
  ``workload`` run, whose case files are the reference trace's input and keep
  no ``status.hex``, nor in the runs on the ``short`` and ``history`` cases.
- The ``history`` run writes 201 records, so the history does not wrap, and
  every old record is what the memory held before the core reset. The records
  placed against a pair of reads come from sweeps held by ``m_axis_tready``,
  each followed by one more record two cycles later. A sweep running at its
  full rate of a record every two cycles is not placed against a pair.
- In ``fabric_reset``, that the pending read waits behind the sweep in the
  core when the fabric reset falls (review case R5) is not seen at the ports.
- A core reset shorter than a ``clk_fabric`` period (review case R6) is
  never applied, because the interface requires three cycles.
- The core-in-reset flag reaching the bridge's registers near their sampling
  edge (review case S3) cannot be shown by a simulation without delays.
- Age saturation at 31 frames, velocities beyond the record's range and an
  offset clamped at its negative limit are not reached by any case.
- Scan mode is held off in the testbench. The scan shift simulation below
  shifts every chain, and no capture in test mode is simulated.

Mutants
-------

The sign-off's mutant check draws its mutants from the RTL without its
assertions, so a mutant counts as caught only when a record, a register read
or a port check of the testbench fails. The survivors of the earlier draw are
answered as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - mutant
     - what it changes at the ports
     - answer
   * - ``ptk_regs``: ``write & select_errors`` stuck at 1
     - any register write clears the ERRORS flags set in its data
     - writes of all ones to other addresses before ERRORS is read; fails in
       ``malformed``
   * - ``ptk_track_out``: ``m_axis_tvalid`` stuck at 1 in ``output_open``
     - a record waits for ``m_axis_tready`` before it is offered
     - a record must be offered while ``m_axis_tready`` is held low; fails in
       ``backpressure``
   * - ``ptk_labeler``: ``issue_label_addr <= init_count`` stuck at 1
     - an op reads its table entry in the cycle in which the entry is
       initialised, and so sees the entry of two frames before
     - hook shapes after a frame with few labels; fails in ``stall`` with a
       record of area 7 instead of 4
   * - ``ptk_registration``: ``in_col == 127`` stuck at 1 in ``row_done``
     - with row 127 inside the search window, a frame whose row steps are all
       zero reports row 127 as its meniscus
     - search window to row 127 and a filled frame; fails in
       ``registration`` on ``WALLS``
   * - ``ptk_labeler``: ``second_list`` inverted
     - ``second_list`` alternates in every cycle in which it holds, so a frame
       that waits second in the handoff queue (the sweep held by
       ``m_axis_tready``) is handed off with the other blob list after an
       odd wait. Its records then come from the previous frame's blobs.
     - two replays of the hold in ``backpressure``, released one cycle
       apart; fails in ``backpressure`` at frame 4, record 10
       (``2020058af8000204`` for ``2020056b1fc08204``)
   * - ``ptk_labeler``: next value of ``second_list`` inverted (line 791)
     - as the row above
     - as the row above
   * - ``ptk_background``: ``read_here | held_valid`` stuck at 1 in
       ``hold`` of bank 1
     - none: every write to bank 1 is also parked in the buffer and
       written again, with the same word and mask, in the next cycle without
       a prefetch of the bank; nothing reads that word in between
     - survives the testbench; no run tells it apart
       (``make background-runs``); equivalent to the original unit at all its
       outputs under the raster order and the bank-1 spacing, by a proof in
       three parts in ``make survivor-proof``; see below
   * - ``ptk_ahb_bridge``: ``~history_access`` stuck at 1 in
       ``register_read``
     - none: a history read also loads the register word into the core's read
       register, which the history word overwrites before the acknowledge
     - survives the testbench; equivalent to the original bridge at all its
       outputs by ``make survivor-proof``

The mutant harness used for these answers is the testbench built with the
RTL copied and changed in one place, and with assertions off.

``make survivor-proof`` (``tests/simulation_checks.mk``) compares the changed
bridge with the original in a miter (``tests/survivors/bridge_miter.sv``) that
gives both the same inputs and the top's two reset synchronisers, and asserts
that all nine outputs are equal in every step. SymbiYosys proves it with ABC's
property-directed reachability (``pdr``), an unbounded proof that covers every
reachable state of the model. Each step of the model changes one clock or
both, and the clocks keep the rates of the interface: one or two rising edges
of ``clk_core`` in every cycle of ``clk_fabric``, and three or four in every
two. Both resets start asserted and each is held low for at least three
``clk_fabric`` cycles, as the interface requires. Registers without a reset
start at zero in both copies. The AHB inputs, the register and history read
data and ``read_done`` are free in every step, and ``scan_en`` and
``scan_mode`` are held low. The changed unit also loads its read register when
a history read is executed, and no output sees that word. The same target
requires the proof to fail with ``register_read`` stuck at 0 instead, and
requires the model to reach a history read dropped by the fabric reset
(``read_cancel`` high), the case in which the changed register keeps the
register word. At commit 882ea67 the proof took 64 s on one core.

The background mutant survives the testbench and is proved equivalent to the
original unit. In the changed unit every write to bank 1 is also parked in the
buffer and written again, with the same word and mask, in the next cycle
without a prefetch of the bank. The copy leaves the
bank as it was, unless bank 1 is written again in the next cycle, or
prefetched and then written in the two cycles after the write. The later
write would then wait behind the copy, and a prefetch of its word could find
the old contents. A restart empties the buffer, and no pixel enters while the
banks are cleared, because ``s_axis_tready`` stays low until the clearing
ends.

Survivors of the gated RTL's draws
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock enables of the power release changed the labeler's text, so the
sign-off drew other mutants on it. In the eighth whole run (commit 156de1c)
the mutant check passed with 30 of 30 caught and 18 of 20 in control logic.
Its prover replaced four mutants as proved to change no output, among them
``union_now`` stuck at 1 in the run queue state gate's enable (17) and
``restart`` stuck at 0 in the input registers of ``ptk_registration`` and
``ptk_labeler`` (106, 109). Two survived. The draw at 7ee8510, in a run that
stopped before its revision, had five survivors, and there the prover could
not model the design's memories, because the queue's entries were still
arrays written on 32 gated clocks. Each survivor of both draws is put back by
hand into a copy of the RTL by ``make survivor-mutants``, as is the one
survivor of the draw on the port repairs (commit d1902e0, mutant 8),
(``tests/mutants/survivors.tsv``, ``scripts/apply_mutant.py``), which runs the
lockstep bench on those expected to be caught and proves the synthesized copy
equal to the RTL for the one expected to change nothing.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - mutant
     - what it changes
     - answer
   * - 97 (156de1c), ``ptk_labeler.sv:625``: ``queue_head == index`` stuck
       at 1 in an entry's carry conversion
     - a carry conversion at the head also turns into carries the ops of
       the entries whose gates open in that cycle on a push or a union
     - the locked testbench misses it. The lockstep bench fails it in 6 of
       its 14 runs. Listed in ``tb/pending``.
   * - 103 (7ee8510), ``ptk_labeler.sv:625``: ``convert_carry`` stuck at 1
       at the queue head
     - a union converts the op at the head to a carry, although the head was
       not issued
     - the locked testbench misses it, since the workload holds six unions.
       The lockstep bench fails it in 7 of its 14 runs. Listed in
       ``tb/pending``.
   * - 17 (7ee8510), ``ptk_labeler.sv:608``: ``union_now`` stuck at 1 in the
       run queue state gate's enable
     - the op and target registers of every entry are clocked in every cycle,
       and they load what they hold
     - no output changes: the equivalence checker proves the synthesized copy
       equal to the RTL, and the sign-off's prover replaces it at 156de1c
   * - 99 (156de1c, 98 at 7ee8510), ``ptk_background.sv:261``:
       ``read_here | held_valid`` stuck at 1
     - every write waits one cycle in the bank's buffer
     - missed by both benches. It is of the kind of the bank-1 write proved
       equivalent above, but this one was not proved.
   * - 106 and 109 (7ee8510): ``restart`` stuck at 0 in the input registers of
       ``ptk_registration`` and ``ptk_labeler``
     - a restart no longer clears the input registers' valid and frame
       flags, which then load the inputs as in any other cycle
     - missed by both benches; the sign-off's prover replaces both at 156de1c
   * - 8 (d1902e0), ``ptk_track_out.sv:32``: ``~m_axis_tready`` stuck at 1
       in the restart branch of ``m_axis_tvalid``
     - a record transferred in the cycle of a restart is offered again
     - the locked testbench misses it, since its restart comes with
       ``m_axis_tready`` low. The lockstep bench fails it in 1 of its 14
       runs (``random_3``), whose restart comes while records are
       transferred. Listed in ``tb/pending``.
   * - 900, not drawn: the payload gate's enable of the queue held at 1
     - every queue entry loads in every cycle
     - the equivalence checker refutes the copy; the target requires that, so
       the proof is seen to fail

Only 97, 103 and 17 lie on the new enables. 99, 106 and 109 lie in code that
the power release did not change; the earlier draws did not hold them.
``make survivor-mutants`` on the RTL of 156de1c took 7.5 minutes, the two
syntheses and proofs most of it.

Runs against the changed copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make background-runs`` (``tests/survivors/background_runs.py``) builds the
testbench twice, on the RTL and on a copy with the change, each with a probe
bound into the unit (``tests/survivors/background_probe.sv``). The probe keeps
its own copy of bank 1 and logs every prefetch with the word that it finds.
The script plays the eleven runs and 26 more on both builds and compares the
logs. The extra runs come from ``tests/survivors/background_aim.patch``, which
the script applies to a copy of the testbench, and from cases that
``tests/survivors/background_cases.py`` writes into the build folder. The
probe and the aiming read inside the design, so these runs are not part of
the testbench.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - runs
     - aimed at
     - closest approach seen
   * - ``core_reset_aim`` (8)
     - ``rst_core_n`` falls 1 ns or 7.5 ns after the clock edge at which a
       bank-1 write is issued, in the write's own cycle and up to three
       cycles later (the cycle of the copy among them), then the case is
       replayed after a restart
     - the banks are cleared before the next prefetch
   * - ``restart_aim`` (14)
     - ``CTRL.enable`` cleared and set again at once, aimed at seven
       successive bank-1 writes with two delays
     - restart 3 to 5 cycles after the last bank-1 write; 1 and 2 cycles
       were not reached
   * - ``swing``, ``swing_gaps``, ``swing_back_to_back``
     - offsets alternating between (+15, +15) and (-15, -15) from frame to
       frame, so that the last bank-1 write of a frame (reference column 111
       at column 126) and the one-pixel word at (0, 0) of the next
       (reference column 15) are two beats apart; played as written, with
       random idle beats (``swing_gaps``) and with ``s_axis_tvalid`` held
       high
     - bank-1 writes 2 cycles apart, against 31 or more in every other run
   * - ``swing_abort``
     - the same with frame 7 cut one beat early by a start of frame
     - bank-1 writes 2 cycles apart
   * - the eleven runs
     - ``stall`` and ``malformed`` write copies while a pixel is offered and
       ``s_axis_tready`` is low (6 and 1), ``stall`` while the labeler holds
       the port (9); ``malformed`` has the misplaced and missing
       ``s_axis_tlast`` and the early start of frame of its case
     - a prefetch of bank 1 comes 19 cycles after a bank-1 write at the
       earliest

Every run passed on both builds, and in each of the 37 runs bank 1 returned
the same words to every prefetch (3,072 to 8,194 prefetches a run). The runs
took 4 min 21 s on one core at commit 02a2bd4. No case that the pixel stream
can produce was found in which the change shows at the ports or in the
records, so no run was added to the testbench.

Proof in three parts
~~~~~~~~~~~~~~~~~~~~

The proof is split in three parts, and ``make survivor-proof`` runs all three.
The first two (target ``survivor-background``) are proved with SymbiYosys and
ABC's ``pdr``, the comparison (target ``background-compare``) by k-induction
with Yices.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - part
     - property
     - result
   * - order
     - ``ptk_pixel_in`` alone, every input free, ``clearing`` high only in a
       cycle that follows a restart or another cycle of clearing. Every pixel
       carries the raster position that follows the pixel before it since the
       last reset or restart, a start of frame comes only at (0, 0), and no
       pixel comes while ``clearing`` is high
       (``tests/survivors/pixel_check.sv``, ``pixel_order.sv``).
     - proved in 0.4 s; fails with ``s_axis_tready`` ignoring the clearing
       (step 5) and with fill beats left out of the column count (step 8)
   * - spacing
     - The original unit on a pixel stream built in that order (positions
       from the order module, every other field, the offsets and the restart
       free), with free words from the banks. Bank 1 is never written in the
       cycle after a write, never prefetched and then written in the two
       cycles after a write, and never prefetched in successive cycles. The
       unit also keeps ``clearing`` as the first part assumes
       (``spacing_check.sv``, ``bank_spacing.sv``).
     - proved in 164 s; fails on a stream in no order (step 21)
   * - comparison
     - The original and the changed unit on the same stream, the spacing
       assumed, every output compared in every step, together with the
       relation between the two copies below. Each bank is
       abstracted to one 64-bit word at a free, fixed address, the same in
       every bank (``bank_word.sv``). That word's first contents and the words that
       other addresses return are free and the same in both copies
       (``background_miter.sv``, ``background_invariant.sv``).
     - proved by induction at depth 4 in 16 s; fails on a stream in no order
       (step 33) and with the change moved to bank 0 (step 30)

The times of the first two parts are those of ``make survivor-background`` at
commit 02a2bd4, one core for each proof beside other jobs (2 min 50 s for the
target). The first two parts hold each other's assumptions: the first assumes
of ``clearing`` what the second proves of the unit, and the second builds its
stream in the order that the first proves. Both conditions are registered, so
the induction over time that joins them is sound. The comparison assumes the
order and the spacing in every step. Its stream is built in order, and the
second part shows that the original unit keeps the spacing on every such
stream, so the assumptions remove no behaviour of the unit and the comparison
is not empty. Each step of the models of the unit is one clock phase, because
its clock gates are latches. The stream is built rather than constrained, so
that every state that the solvers explore carries a stream in order.
Registers without a reset start at zero, and ``scan_en`` and ``scan_mode``
are held low.

Relation between the copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The comparison needs facts about the registers of both copies that the
outputs alone do not carry, so ``tests/survivors/background_invariant.sv``
asserts them in every step beside the output comparison. Its inputs are
connected to the registers after flattening (``background.sby``). The
assertions are proved in the same induction as the outputs, so none of them
is assumed.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - assertion
     - why it holds
   * - every register of the two copies outside the bank-1 buffer is equal:
       delay line, offsets, pipeline beats, frame count, clearing, word
       assembly, update stage, the buffers of banks 0, 2 and 3, the read and
       captured words, the bank words and the enables of the clock gates
     - both copies take the same inputs and, by the rows below, read the same
       words
   * - a park of the original in bank 1 is also one of the changed unit,
       with the same address, mask and word
     - a write that meets a prefetch is parked by both
   * - a park of the changed unit follows a bank-1 write in the cycle
       before, or two cycles before with a prefetch between
     - the only other way in is a park kept over a prefetch, and the spacing
       allows no second prefetch in the next cycle
   * - while the banks are cleared, no pixel is in the delay line or the
       beats, no word is written and nothing is parked in the changed unit
     - a restart empties all of them, and no pixel enters while the banks are
       cleared
   * - a park of the changed unit alone at the tracked address finds the
       tracked word written and already holding the word under its mask
     - the write that parked it put those bytes there, and by the spacing
       bank 1 is not written again before the copy drains

The copy that the changed unit parks alone therefore writes back the bytes
that the bank already holds. The same target requires the model to reach such
a copy at the tracked address with a mask that leaves bytes out (a cover,
step 31), requires the comparison to fail on a stream in no order and, to
show that the relation is not empty, with the change moved to bank 0. There
the parks of bank 0 differ at once (step 30), which is a difference of the
buffers, not one seen at the outputs.

In ``make survivor-proof`` at commit b98979b the target ``background-compare``
took 54 s, of which the induction took 16 s, the cover 16 s and the two runs
that must fail 12 s and 8 s. The whole of ``survivor-proof`` (bridge, order,
spacing and comparison) took 3 min 45 s, one proof at a time.

Forms tried for the comparison
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The comparison was tried in the forms below. Every form but the last, which
states the relation, was stopped undecided.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - form
     - outcome
   * - ``pdr`` on the two copies with the order as an assumption and no
       spacing
     - twelve of the 14 comparisons proved, those of ``clearing`` and
       ``fg_flag`` still open when stopped after 8 minutes
   * - the same with ``scorr`` first
     - ``scorr`` settled every comparison but that of ``fg_flag``, on which
       ``pdr`` timed out in every pass, stopped after 9 minutes
   * - k-induction (SymbiYosys ``smtbmc`` with Yices) to depth 60
     - the induction step failed at depth 60 on the comparison of
       ``clearing``
   * - the stream built in order, the spacing assumed, ``scorr`` and then
       ``pdr`` (``make background-compare`` at commit 02a2bd4)
     - ``fg_flag`` undecided at the target's limit of 30 minutes, at which
       SymbiYosys ends with TIMEOUT and the target fails (commit 02a2bd4);
       ``scorr`` with 4 and 12 frames of induction merged no register more
       than with one
   * - the same without ``scorr``
     - the comparison of ``clearing`` as well as ``fg_flag`` still open when
       stopped after 7 minutes
   * - the written words cut free (the same in both copies) and the read
       words of the banks compared instead of the outputs
     - the comparison of bank 1 timed out in every pass of ``pdr``, stopped
       after 7 minutes
   * - ABC's ``dprove`` on that model and on the model of
       ``make background-compare`` at commit 02a2bd4
     - undecided after 108 s and 114 s; the reduced model of the first
       (910 latches) then ran under ``pdr`` for 8 minutes without result
   * - one tracked bit in place of the word
     - ``fg_flag`` timed out in every pass of ``pdr``, stopped after
       2 minutes. A first try read the bank model with the slang front end,
       which folds undriven wires to constants. Its pass in 1 s was empty, as
       the same model without the order also passed, and the bank model is
       since read with ``read_verilog``
   * - the relation below asserted beside the outputs, k-induction
       (``smtbmc`` with Yices) at depth 4 (``make background-compare``)
     - proved in 16 s. Without its last assertion the induction step fails
       at depth 4 on the equality of the read words

With the bench of commit 1e3bca9 the sign-off's mutant check caught 30 of 30
mutants of the general draw and 18 of 20 of the control draw (bars 26 and
14), the two survivors being the last two rows above. Its coverage check gave
98.7 % of lines (1,361 of 1,379) and 96.8 % of branches (513 of 530), as before
the new tests. Both checks together took 4 min 36 s with six jobs.

The same checks on commit 6ddb8e7 (``signoff run signoff/ptk.toml --only
lock,design,bench,mutants,coverage -j 4``) caught 30 of 30 mutants of the
general draw and 16 of 20 of the control draw, two more of which the check
itself replaced as proved equivalent. Besides the last two rows above, that
draw holds two survivors in the labeler that the earlier draw did not:
``second_list`` inverted (``rtl/ptk_labeler.sv``, line 771) and the next
value of ``second_list`` inverted (line 791, which the check names by the
clearing of ``handoff_count`` in the same branch). The bench of 6ddb8e7 did
not catch these two, and the ``ptk_labeler`` rows of the table answer them
from commit 8e39de7 on. Coverage was again 98.7 % of lines and 96.8 % of
branches, and the run took 11 min 52 s with four jobs.

The earlier check caught both in ``backpressure`` from a start of zeros.
Since commit bb506ea the runs also pass from an all-ones start, and the later
check ran its mutants from there (``+verilator+rand+reset+1`` in
``mutants/runs/90.log.cmd``). From all ones ``clk_core`` falls at time zero,
so the generator of the random ``m_axis_tready`` bursts is one step ahead
when the hold ends (``43a8`` against ``a1d4``). The held sweep then drains
three cycles later, and frame 4 waits an even number of cycles in the second
place of the handoff queue. The replays of 8e39de7 end the hold on both
parities, so the catch no longer depends on the start state. The testbench of
8e39de7 built on copies of the RTL with either change (``build/mutants-labeler``)
fails in its first hold from zeros and in its first replay from all ones, both
times at frame 4, record 10, and passes on the unchanged RTL from both starts.

The same checks on commit 8e39de7 (``--out build/mutants-labeler-signoff``)
caught 30 of 30 mutants of the general draw and 18 of 20 of the control draw,
two more of which were proved equivalent. Both labeler mutants fail in
``backpressure``, and the survivors are the last two rows of the table.
Coverage stayed at 98.7 % of lines (1,361 of 1,379) and 96.8 % of branches
(513 of 530). The runs took 20.8 s together in the bench check
(``rtl_simulation_s``), and the whole run took 11 min 28 s with four jobs.

The same checks on commit 008f278, with the longer ``history`` run
(``signoff run signoff/ptk.toml --only lock,design,bench,mutants,coverage -j
4 --out build/signoff-mc``), caught 30 of 30 mutants of the general draw and
18 of 20 of the control draw, two more of which were proved equivalent. The
survivors are the last two rows of the table. Coverage stayed at 98.7 % of
lines (1,361 of 1,379) and 96.8 % of branches (513 of 530). The runs took
19.7 s together in the bench check (``rtl_simulation_s``), and the whole run
took 8 min 34 s with four jobs. The same command on commit 1818b1c (``--out
build/signoff-mc2``) gave the same mutant and coverage figures, 20.1 s for the
runs and 9 min 30 s in all.

Simulation checks
-----------------

Two short simulations outside the testbench run with the four-state
simulator, from ``tests/simulation_checks.mk``.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - seen to fail on
   * - ``xcheck``
     - ``tb/ptk_xcheck_tb.sv`` holds every input at a known value, applies
       both resets and releases them apart, and for 64 ``clk_core`` cycles
       from four ``clk_fabric`` cycles after the releases requires ``s_axis_tready``,
       ``m_axis_tvalid``, ``m_axis_tlast``, ``ahb_hreadyout``, ``ahb_hresp``
       and ``scan_out`` to be known, and the ports idle. RTL with the kit's
       SRAM models.
     - ``+skip_reset=core``, which never applies ``rst_core_n``:
       ``m_axis_tvalid`` and ``m_axis_tlast`` are unknown (128 failures)
   * - ``scan-shift``
     - ``scripts/scan_chains.py`` traces each chain from ``scan_out[i]`` back
       to ``scan_in[i]`` through buffers and inverters, requires every scan
       flop on a chain and each length equal to the placement log's
       ``scan: chain`` line. ``tb/ptk_scan_tb.sv`` then holds
       ``scan_mode`` and ``scan_en`` high, clocks both clocks in phase at
       40 ns and shifts 128 pseudo-random bits into every chain; each bit must
       leave after exactly the chain's length. Cells come from the kit's
       Liberty (read by the open synthesis tool into Verilog), the clock gate
       from ``tb/models/sg13g2_slgcp_1.sv`` and the macros from the kit's
       models. ``NETLIST=`` selects the routed netlist.
     - a copy of the netlist in which one flop in the middle of chain 4 is
       bypassed: the trace finds one flop fewer than the stitched length, and
       the simulation sees bit 0 of chain 4 wrong

In the release run (commit 6f62f7d, ``runs/release.rst``) the base's core
chains hold 1,300 and 1,301 flops and chain 8 (``clk_fabric``) 88, 10,493
flops in all, and the revision's core chains 1,301 and 1,302. Every chain of
both routed netlists shifts, and both four-state checks pass.

From release 1.3 the released grade's base carries 57 spare flops, which
the chains take by location. In the seventh whole sign-off run (clean clone
of 5bc835b, ``runs/signoff.rst``) its core chains hold 1,307 and 1,308 flops
and chain 8 88, 10,550 scan flops in all. The metal-only revision keeps the
base's chains, its five new flops being spare flops already on them, and
every chain of the base's and the revision's routed netlists shifts (``SCAN
PASS: 9 chains shifted``); both four-state checks pass.

Wall-margin revision
--------------------

The revision of :doc:`eco` is verified by the same testbench with the patch
``eco/tb.patch``, which ``make eco-src`` applies to the copy in
``build/eco/src`` together with the RTL patch. Its ``design.json`` adds the
run ``wall_margin`` to the eleven runs above, which is the sign-off's limit
of twelve. The patch changes the testbench in three places:

- the field mask of ``CTRL`` is ``0x0000_FFF1``, so every run reads
  ``wall_margin`` back after ``config.hex`` is applied (0 in every case but
  ``wall_margin``);
- a run whose case has a ``margin.hex`` writes ``CTRL`` with the next frame's
  margin whenever it changes, and reads it back;
- the run ``wall_margin`` itself.

The margin of a frame must reach the tracker after the association of the
frame before it and before its own. The testbench therefore writes it once
the summary of the frame before has been transferred, and fails if the write
completes after the frame's last pixel was taken. In the case, whose frames
come back to back, the write completes within the first few hundred cycles of
the frame.

.. list-table::
   :header-rows: 1
   :widths: 14 10 56 20

   * - run
     - case
     - what it checks beyond the common checks
     - answers
   * - ``wall_margin``
     - wall_margin
     - Eight frames with the margins 0, 0, 3, 8, 8, 8, 0 and 0. Reflections on
       both walls and a particle in the middle open tracks at margin 0 and
       are matched later with their boxes inside the band. Two tracks run
       into the bands at margin 8 and keep matching. At margin 3 (frame 2)
       and 8 (frame 3) blobs sit on each of the four band edges and one
       column outside them. In frame 3 the vial moves one column, so the
       frame's walls are 21 and 109 and its four wall edges show as blobs.
       Against the moved walls the blob at columns 29 to 31 is near and the
       one at columns 10 to 12 is not, the opposite of what the walls of
       the frame before would give. In frames 4 and 5 every slot is taken and the blobs near the
       walls set no slots-full flag; at margin 0 in frame 6 they set it, and
       in frame 7 they open tracks. ``WALLS`` and ``OFFSET`` are read after
       each frame. After the end-state checks the margins 5, 10 and 15 are
       written and read back, and after a core reset of four
       ``clk_fabric`` cycles ``CTRL`` must read its reset value with the
       margin 0.
     - the rule of :doc:`eco`

The case was written for ``NUM_SLOTS`` = 24. Its generator fills the free
slots of frame 4 with particles in the middle, so the case adapts to another
``NUM_SLOTS``, and it stops if any of the outcomes above is lost.

.. list-table::
   :header-rows: 1

   * - frame
     - margin
     - walls
     - blobs
     - opened
     - refused near a wall
     - slots full
     - tracks after
   * - 0
     - 0
     - 20, 108
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 1
     - 0
     - 20, 108
     - 5
     - 5
     - 0
     - 0
     - 5
   * - 2
     - 3
     - 20, 108
     - 13
     - 4
     - 4
     - 0
     - 9
   * - 3
     - 8
     - 21, 109
     - 20
     - 4
     - 8
     - 0
     - 13
   * - 4
     - 8
     - 20, 108
     - 28
     - 11
     - 4
     - 0
     - 24
   * - 5
     - 8
     - 20, 108
     - 17
     - 0
     - 4
     - 0
     - 24
   * - 6
     - 0
     - 20, 108
     - 17
     - 0
     - 0
     - 1
     - 13
   * - 7
     - 0
     - 20, 108
     - 17
     - 4
     - 0
     - 0
     - 17

The case has 131,072 beats and 124 records (28 new, 65 matched, 12
coasting, 11 closed, 8 summaries), and three margin writes.

Results of the revision
~~~~~~~~~~~~~~~~~~~~~~~

The twelve runs were made on the copy built from ``eco/rtl.patch`` of commit
3a6a2fa and ``eco/tb.patch`` of commit fca9066, three runs side by side, with
``+period_ns=8.5``. Every run passed. The workload's transfers matched the
reference trace cycle for cycle (142 transfers, the last at cycle 262,208),
so the revision with the margin at 0 is the base design at the ports.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time (s)
   * - ``workload``
     - pass
     - 7.0
   * - ``registration``
     - pass
     - 5.2
   * - ``labels``
     - pass
     - 2.3
   * - ``crossing``
     - pass
     - 4.0
   * - ``malformed``
     - pass
     - 3.9
   * - ``overflow``
     - pass
     - 3.8
   * - ``stall``
     - pass
     - 4.7
   * - ``backpressure``
     - pass
     - 3.3
   * - ``core_reset``
     - pass
     - 4.2
   * - ``fabric_reset``
     - pass
     - 3.1
   * - ``history``
     - pass
     - 2.5
   * - ``wall_margin``
     - pass
     - 4.0
   * - all
     -
     - 48.0

The machine was busier than for the results of the base design: the eleven
base runs on the frozen RTL took 41.2 s together just before, against 33 s
above. ``wall_margin`` takes about as long as ``stall``, which also plays
eight frames, so on the scale of the base results the twelve runs take about
36 s against the limit of 40 s. The sign-off's own bench check on the
revision, in the whole ``make signoff`` run from a clean checkout of commit
cdc009d (after the longer ``backpressure`` run of 8e39de7), measured 30.0 s
for the twelve runs (``rtl_simulation_s``), and 24.2 s for the base's eleven.
The release run of commit 6f62f7d measured 26.7 s and 21.5 s
(``runs/release.rst``). The longer ``history`` run of commit 008f278 passed in
``make eco-bench`` with the other eleven runs, and took 3.2 s there, four runs
side by side.

The run was seen to fail on the frozen RTL with the revision's testbench: the
first read-back of the margin returns ``00000111`` for ``00003111``, and the
first record that differs is record 12 in frame 2 (a track opened for the
blob on the left band edge). It was also seen to fail on five altered copies
of the patched tracker:

.. list-table::
   :header-rows: 1

   * - change
     - first failure
   * - inner band edge left out (``<`` for ``<=`` on the left wall)
     - frame 2, record 12: ``0290299130000009`` expected, ``0290298020000009``
       received
   * - outer band edge left out on the right wall
     - frame 2, record 12
   * - right wall ignored
     - frame 2, record 12
   * - bit 3 of the margin lost in the reach of the box
     - frame 3, record 26
   * - slots-full flag set by a blob refused near a wall
     - frame 4, summary ``9182c70700000004`` for ``8182c70700000004``

The gate-level runs, mutants and coverage of the revision are run by its
sign-off configuration, not by ``make eco-bench``. They passed in the release
run of commit 6f62f7d (24 of 24 gate-level runs, ``runs/release_verdicts.txt``).

Not covered in the revision:

- A margin written during a frame's association. The tracker takes the
  margin in A2 blob by blob, so such a write splits the frame between the
  two margins. The testbench never does it, and the model cannot express it.
- A near-wall blob in a frame whose walls are clamped at 0 or 127.
