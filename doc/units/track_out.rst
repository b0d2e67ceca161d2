Track output
============

The track output (``ptk_track_out``) is a two-entry skid buffer between the
tracker's record register and the ``m_axis`` port. ``m_axis_tdata``,
``m_axis_tvalid`` and ``m_axis_tlast`` come straight from the output entry,
and ``m_axis_tready`` drives only the load enables of the two entries and the
next state of their valid bits. This keeps the port path inside the block to
a few gates, within the time that the 3.8 ns port delays and the setup
uncertainty leave, 4.45 ns in the released grade and 3.45 ns at 133.3 MHz.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - function
   * - ``clk``, ``rst_n``, ``restart``
     - 1 each
     - in
     - core clock, synchronised core reset, datapath restart
   * - ``record_push``, ``record_data``, ``record_last``
     - 1, 64, 1
     - in
     - a record moves into the buffer in this cycle
   * - ``record_ready``
     - 1
     - out
     - the buffer can take a record in this cycle
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - 64, 1, 1
     - out
     - track stream, from registers
   * - ``m_axis_tready``
     - 1
     - in
     - track stream ready

Registers
---------

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - loaded when
   * - output entry (``m_axis_tdata``, ``m_axis_tlast``)
     - 65
     - the entry is empty or moves, and the skid entry is full or a record is
       pushed; the skid entry goes first
   * - ``m_axis_tvalid``
     - 1
     - the entry is empty or moves
   * - skid entry (``skid_data``, ``skid_last``)
     - 65
     - a record is pushed while the output entry is full and does not move
   * - ``skid_valid``
     - 1
     - every cycle

``record_ready`` is the inverse of ``skid_valid``, so it comes from a register.
A push is only allowed while the skid entry is empty, and that entry always
drains into the output entry before it takes another record, so no record is
lost and the order is kept. With ``m_axis_tready`` held high a record appears
on ``m_axis`` in the cycle after its push and the buffer never fills. When
``m_axis_tready`` is low, one more record can be pushed before
``record_ready`` falls.

``rst_n`` empties the buffer (``m_axis_tvalid`` and ``skid_valid`` low).
``restart`` empties it too, except a record on offer at ``m_axis``, which
stays offered until it is transferred: ``m_axis_tvalid`` keeps its value while
``m_axis_tready`` is low, and the output register holds its data while the
output is stalled. Records that were waiting in the skid entry are lost.
Disabling the datapath does not reach this unit, so records already in the
buffer are still offered.

Checks
------

Lint (``verilator --lint-only -Wall``) is clean. The buffer was simulated
together with the tracker in the tracker's scratch harness, with
``m_axis_tready`` low in 30% of the cycles at random, and every record arrived
once and in order (see :doc:`tracker`).

Synthesized alone at the slow corner with 3.8 ns port delays, the unit has 524
cells, 132 of them registers, and the latest path, from ``m_axis_tready`` to
the skid entry's enable, meets the 8.5 ns clock with 2.5 ns to spare by the
synthesis estimate.
