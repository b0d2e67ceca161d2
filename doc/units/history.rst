History
=======

The history unit (``ptk_history``) keeps the last 256 track records in one
512 x 32 single-port memory (``ptk_sram_1p_512x32``). Record slot s occupies
word 2s (bits 31:0) and word 2s+1 (bits 63:32). The sweep of the tracker writes
every record it emits, and the bus reads records word by word through the
bridge. Both share the one port, which is arbitrated per record.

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
     - test enable of the unit's clock gates
   * - ``scan_mode``
     - 1
     - in
     - holds the memory enable off in test
   * - ``record_push``, ``record_data``
     - 1, 64
     - in
     - a record moves in this cycle
   * - ``history_ready``
     - 1
     - out
     - a record push is taken in this cycle
   * - ``read_request``, ``read_word_addr``
     - 1, 9
     - in
     - one-cycle request to read word ``read_word_addr``
   * - ``read_cancel``
     - 1
     - in
     - drops the pending read
   * - ``read_done``, ``read_data``
     - 1, 32
     - out
     - ``read_data`` holds the word in the cycle that ``read_done`` is high
   * - ``history_count``, ``history_next``
     - 9, 8
     - out
     - records held (0 to 256) and the slot written next

``scan_en`` is not in the port contract of the unit. It was added because the
record buffer, the kept word and the answer register sit behind clock gates.

Port schedule
-------------

The memory inputs come from registers of the unit, so a record push is
written in the two cycles after it is taken. The port is in one of five
states in each cycle:

.. list-table::
   :header-rows: 1

   * - state
     - memory access
     - next state
   * - idle
     - none
     - write low on a push, else read first if a read waits
   * - write low
     - word 2 ``next`` from the record buffer
     - write high
   * - write high
     - word 2 ``next`` + 1; ``next`` and the count advance
     - as idle
   * - read first
     - the requested word, or word 2s of a low-word read
     - read high for a low-word read, else as idle
   * - read high
     - word 2s + 1 of a low-word read
     - as idle

``history_ready`` is high in every state that lets a new access start in the
next cycle (idle, write high, read high, and read first of a single-word
read). It is decoded from registers only, so it never depends on
``record_push``. A push is taken whenever ``history_ready`` is high, which
makes the sweep win over a read that could start in the same cycle. A read
therefore waits while records are pushed back to back, and the sweep keeps
its rate of one record every two cycles. A sweep is at most
``NUM_SLOTS`` + 1 records long, so the wait is bounded by the sweep.

Each write and each read covers a whole record, so the memory never holds
half of a new record when a read starts, and a read never sees a record that
changes between its two words.

Reads
-----

The read word leaves the macro 5 to 6.6 ns after the clock edge that took the
address. It is captured at the next edge by a register with no logic in
front, and is used from then on. ``read_done`` rises three cycles after the
first port cycle of a single-word read and four cycles after it for a
low-word read. With the port free, the first port cycle is two cycles after
``read_request``. The bridge holds the address while it waits, and the unit copies the
address and kind of read into its own registers on ``read_request``.

.. list-table::
   :header-rows: 1

   * - read
     - action
   * - high word of slot s, kept word valid for slot s
     - answered from the kept word in the next cycle, without the port
   * - low word of slot s
     - words 2s and 2s + 1 are read in consecutive cycles; the low word is
       answered and the high word is kept for slot s
   * - any other word
     - read afresh, one port cycle

Every history read ends the validity of the kept word, so only the history
read that follows a low-word read can take it. Register reads in between do
not count. The kept word is not cleared by ``restart``, and a core reset
clears it.

``read_cancel`` arrives when the bridge's request falls before it was
answered. The read is then forgotten whether it is still waiting or already
in flight. A read in flight still finishes its memory cycles, but nothing is
answered and the kept word stays invalid.

Counters
--------

``history_next`` advances by one after each record and wraps from 255 to 0.
``history_count`` counts records up to 256 and stays there. Both are reset by
the core reset only. ``restart`` does not touch the unit, so the contents,
the count and the next slot survive a restart. A slot that has not been
written since the core reset reads undefined data.

Verification
------------

The unit was run in a short Verilator testbench with stub datapath units, at
the top level. It checked every word of ten records, the count and next slot
after 266 records, reads during sweeps of 37 records with gaps (the two words
of each record read back belong to one record), and the torn-read case: a
low-word read of slot 7, 256 records that overwrite slot 7, and a high-word
read that returns the kept word, followed by a fresh read that returns the new
one. A version with the kept-word match removed failed the torn-read case.
That testbench is not kept in the repository, and no record of its runs is
in ``runs/``.
The gate-level and the project testbench runs are not covered here.
