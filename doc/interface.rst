Interface
=========

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - edge
     - function
   * - ``clk_core``
     - 1
     - in
     -
     - south
     - core clock, 117.6 MHz in the released grade ``ptk``, 133.3 MHz in
       ``ptk_133``
   * - ``rst_core_n``
     - 1
     - in
     - async
     - south
     - core reset, active low
   * - ``clk_fabric``
     - 1
     - in
     -
     - north
     - AHB clock, 60 MHz, asynchronous to ``clk_core``
   * - ``rst_fabric_n``
     - 1
     - in
     - async
     - north
     - AHB reset, active low
   * - ``s_axis_tdata``
     - 8
     - in
     - ``clk_core``
     - west
     - pixel
   * - ``s_axis_tvalid``
     - 1
     - in
     - ``clk_core``
     - west
     - pixel valid
   * - ``s_axis_tuser``
     - 1
     - in
     - ``clk_core``
     - west
     - start of frame, on pixel (0, 0)
   * - ``s_axis_tlast``
     - 1
     - in
     - ``clk_core``
     - west
     - end of line, on column 127
   * - ``s_axis_tready``
     - 1
     - out
     - ``clk_core``
     - west
     - pixel ready, straight from a register
   * - ``m_axis_tdata``
     - 64
     - out
     - ``clk_core``
     - east
     - record
   * - ``m_axis_tvalid``
     - 1
     - out
     - ``clk_core``
     - east
     - record valid
   * - ``m_axis_tlast``
     - 1
     - out
     - ``clk_core``
     - east
     - high on the frame summary
   * - ``m_axis_tready``
     - 1
     - in
     - ``clk_core``
     - east
     - record ready
   * - ``ahb_hsel``
     - 1
     - in
     - ``clk_fabric``
     - north
     - slave select
   * - ``ahb_haddr``
     - 12
     - in
     - ``clk_fabric``
     - north
     - byte address
   * - ``ahb_htrans``
     - 2
     - in
     - ``clk_fabric``
     - north
     - transfer type
   * - ``ahb_hwrite``
     - 1
     - in
     - ``clk_fabric``
     - north
     - write
   * - ``ahb_hsize``
     - 3
     - in
     - ``clk_fabric``
     - north
     - transfer size, not used
   * - ``ahb_hwdata``
     - 32
     - in
     - ``clk_fabric``
     - north
     - write data
   * - ``ahb_hready``
     - 1
     - in
     - ``clk_fabric``
     - north
     - bus ready
   * - ``ahb_hrdata``
     - 32
     - out
     - ``clk_fabric``
     - north
     - read data
   * - ``ahb_hreadyout``
     - 1
     - out
     - ``clk_fabric``
     - north
     - transfer done
   * - ``ahb_hresp``
     - 1
     - out
     - ``clk_fabric``
     - north
     - ERROR response
   * - ``scan_en``
     - 1
     - in
     -
     - west
     - scan shift enable, 0 in function
   * - ``scan_mode``
     - 1
     - in
     -
     - west
     - test mode, 0 in function
   * - ``scan_in``
     - 9
     - in
     -
     - west
     - chain inputs, chain 8 on ``clk_fabric``
   * - ``scan_out``
     - 9
     - out
     -
     - west
     - chain outputs

All registers of the design are clocked on the rising edge. Every output is
driven straight from a register, except ``scan_out`` in test mode.

Registers
---------

The registers are 32 bits wide at word addresses. ``ahb_haddr[1:0]`` and
``ahb_hsize`` are not used, so every transfer reads or writes a whole word.
Reserved bits read 0 and ignore writes. Addresses 0x028 to 0x7FF read 0 and
ignore writes, with an OKAY response.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - function
   * - 0x000
     - CTRL
     - rw
     - [0] enable
     - 0
     - 1 runs the datapath; a write of 1 while it is 0 restarts it
   * -
     -
     -
     - [7:4] learn_frames
     - 4
     - learning frames after enable
   * -
     -
     -
     - [11:8] max_misses
     - 2
     - frames a track may coast
   * -
     -
     -
     - [15:12] reserved
     - 0
     - reads 0; ``wall_margin`` in the wall-margin revision (:doc:`eco`)
   * - 0x004
     - DETECT
     - rw
     - [7:0] threshold
     - 24
     - foreground when the difference is greater
   * -
     -
     -
     - [15:8] min_area
     - 4
     - smallest blob that is associated, in pixels
   * -
     -
     -
     - [24:16] gate
     - 32
     - largest distance of a match, half pixels
   * - 0x008
     - WINDOW
     - rw
     - [6:0] row_lo, [14:8] row_hi
     - 8, 120
     - rows searched for the meniscus
   * -
     -
     -
     - [22:16] ref_row, [30:24] ref_col
     - 64, 64
     - reference meniscus row and vial centre column
   * - 0x00C
     - RANGE
     - rw
     - [3:0] limit
     - 0
     - largest offset in either axis, pixels
   * - 0x010
     - STATUS
     - ro
     - [0] enabled, [1] clearing, [2] learning
     - 0
     - datapath state
   * -
     -
     -
     - [13:8] tracks
     - 0
     - valid slots after the last sweep
   * -
     -
     -
     - [21:16] slots
     - NUM_SLOTS
     - number of slots built
   * - 0x014
     - FRAME
     - ro
     - [15:0] count
     - 0
     - frames started since enable
   * - 0x018
     - WALLS
     - ro
     - [6:0] meniscus, [14:8] left, [22:16] right
     - 0
     - last complete frame, reference coordinates; 0 after a restart
   * - 0x01C
     - OFFSET
     - ro
     - [4:0] dr, [12:8] dc
     - 0
     - offset of the next frame, two's complement
   * - 0x020
     - ERRORS
     - rw1c
     - [0] overflow, [1] slots_full, [2] aborted, [3] line, [4] stray
     - 0
     - sticky copies of the summary flags; write 1 to clear
   * - 0x024
     - HISTORY
     - ro
     - [8:0] count, [23:16] next
     - 0
     - records held (0 to 256) and the slot written next
   * - 0x800 + 8 s
     - record s, low
     - ro
     - [31:0]
     -
     - bits 31:0 of history slot s (0 to 255)
   * - 0x804 + 8 s
     - record s, high
     - ro
     - [31:0]
     -
     - bits 63:32 of history slot s

A setting takes effect at its next use: ``DETECT.threshold`` for each pixel,
``CTRL.learn_frames`` at each start of frame, ``WINDOW.row_lo`` and
``row_hi`` as each row ends, ``WINDOW.ref_row``, ``ref_col`` and ``RANGE`` at
the end of each frame, ``DETECT.gate`` and ``min_area`` for each blob of the
association, and ``CTRL.max_misses`` for each slot of the sweep. A write while
a frame is in flight can therefore apply to part of it.

The oldest record is in slot (next - count) mod 256. A slot that has not been
written since the core reset returns undefined data. Writes to the history
window are ignored.

A whole record is read low word first, then high word. The low word's read
keeps the high word of the same record, so the pair belongs to one record
even if a sweep rewrites the slot between them. Read the other way round, each
word is fetched afresh, and a sweep between the two reads gives the old high
word with the new low word.

Records
-------

Track record (``m_axis_tlast`` low):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - kind, 0
   * - 62:61
     - state: 0 new, 1 matched, 2 coasting, 3 closed
   * - 60:55
     - slot
   * - 54:51
     - frame number, bits 3:0
   * - 50:43
     - track number
   * - 42:35
     - x position, half pixels
   * - 34:27
     - y position, half pixels
   * - 26:20
     - x velocity, half pixels a frame, two's complement, saturated to -64..63
   * - 19:13
     - y velocity, as x
   * - 12:8
     - age in frames, saturated to 31
   * - 7:0
     - area of the frame's measurement, saturated to 255; 0 when coasting or closed

Frame summary (``m_axis_tlast`` high):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - kind, 1
   * - 62
     - aborted by an early start of frame
   * - 61
     - label overflow
   * - 60
     - slots full
   * - 59
     - line error
   * - 58
     - stray beats before this frame
   * - 57:52
     - valid tracks after the sweep
   * - 51:46
     - tracks opened in this frame
   * - 45:38
     - blobs of at least ``min_area`` (roots), including those dropped because
       every slot was taken
   * - 37:30
     - labels issued
   * - 29:16
     - reserved, 0
   * - 15:0
     - frame number

The frame number counts frames started since enable, from 0, aborted frames
included. The blob, label and opened-track counts of an aborted frame are 0,
its slots-full flag is 0, and its track count is that of the last sweep.

AHB-Lite transfers
------------------

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are high. Its address and direction are held in ``clk_fabric`` registers, and
write data is taken in the first cycle of the data phase. ``ahb_hreadyout``
stays low until the core has executed the transfer, then rises for one cycle
with an OKAY response and, for a read, the data. A transfer with ``ahb_htrans``
IDLE or BUSY completes at once with OKAY.

While the core is in reset, or until the fabric has seen the core leave reset,
every pending and every new transfer ends with a two-cycle ERROR response
(``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high). A pending
transfer ends so within six ``clk_fabric`` cycles of ``rst_core_n`` falling,
for a reset pulse of at least three ``clk_fabric`` cycles.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - history port
     - a sweep record write and a bus record read
     - each is two words, indivisible, and a record is never torn. The
       sweep's record writes go ahead of a waiting read, so a read waits while
       the sweep writes records back to back, at most ``NUM_SLOTS`` + 1
       records.
   * - history high word
     - a low-word read of slot s, then a high-word read of slot s
     - the low-word read fetches both words and keeps the high word. The next
       history read, if it is the high word of slot s, returns the kept word even
       if a sweep has rewritten slot s between the two reads. Any other history
       read fetches afresh.
   * - background bank
     - a prefetch and a word write
     - the prefetch goes first, the write waits one word in the bank's buffer
   * - blob list
     - the labeler's run merges and the tracker's reads
     - never meet: each list belongs to one of them at a time
   * - control registers
     - a bus write and a datapath update of ERRORS
     - in the same cycle the write-1-to-clear applies to the old flags, and a
       flag raised in that cycle stays set
   * - bridge
     - a new transfer and a pending one
     - the bus holds the new address phase while ``ahb_hreadyout`` is low, so
       transfers are executed in order, one at a time

Resets
------

Each reset is asserted asynchronously. ``rst_core_n`` is released through a
two-stage synchroniser of ``clk_core``, which test mode (``scan_mode`` high)
bypasses. ``rst_fabric_n`` must be released synchronously to ``clk_fabric``,
within 6.7 ns of the clock edge as the AHB inputs, and releases the bridge's
fabric side straight from the pin. Each must be held low for at least three
cycles of ``clk_fabric``, the slower clock.

.. list-table::
   :header-rows: 1

   * - port
     - during ``rst_core_n`` alone
     - after ``rst_core_n`` alone
     - during ``rst_fabric_n`` alone
     - after ``rst_fabric_n`` alone
   * - ``s_axis_tready``
     - low
     - low until ``CTRL.enable`` is written 1 and the banks are cleared
     - unchanged
     - unchanged
   * - ``m_axis_tvalid``
     - low; records not yet transferred are lost
     - low until the next record
     - unchanged
     - unchanged
   * - AHB
     - pending and new transfers end with ERROR
     - ERROR until the fabric sees the core out of reset (about four
       ``clk_fabric`` cycles), then OKAY with registers at reset values
     - ``ahb_hreadyout`` high, ``ahb_hresp`` low; a pending transfer is
       dropped, and a write completes in full or not at all
     - transfers are taken from the first rising edge of ``clk_fabric`` after
       ``rst_fabric_n`` rises, and complete
   * - history
     - count and next slot 0; a slot reads undefined data until it is
       written again
     -
     - unchanged
     -

The bridge's fabric side leaves reset with ``rst_fabric_n`` itself, so a
master may present a transfer for the first rising edge of ``clk_fabric``
after the release. Every transfer from that edge on is executed and ends with
OKAY, or ends with ERROR and changes nothing while the core is in reset or
not yet seen out of it; none ends with OKAY without being executed. The first
transfer that the bridge takes after the reset waits until the acknowledge of
any dropped transfer has fallen, then completes.
