Registers
=========

The register unit (``ptk_regs``) holds the control registers and assembles
the status words. It runs on ``clk_core`` and is reset by the synchronised
core reset. The bridge drives its write strobe, address and write data, and
takes its read word, in the cycle in which it executes a transfer. The
register map and the reset values are given in :doc:`../interface`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - function
   * - ``clk``, ``rst_n``, ``scan_en``
     - 1 each
     - in
     - ``clk_core``, core reset, test enable of the clock gates
   * - ``write``
     - 1
     - in
     - one-cycle write strobe from the bridge
   * - ``address``
     - 9
     - in
     - word address, ``ahb_haddr[10:2]``
   * - ``write_data``
     - 32
     - in
     - write word, held by the bridge
   * - ``read_data``
     - 32
     - out
     - word at ``address``, combinational
   * - ``run``, ``restart``
     - 1, 1
     - out
     - ``CTRL.enable`` and its restart pulse
   * - ``cfg_*``
     - as the fields
     - out
     - fields of CTRL, DETECT, WINDOW and RANGE
   * - status inputs
     - as the fields
     - in
     - ``clearing``, ``learning``, ``track_count``, ``frame_count``,
       ``meniscus``, ``wall_left``, ``wall_right``, ``next_dr``,
       ``next_dc``, ``history_count``, ``history_next``
   * - ``flag_*``
     - 1 each
     - in
     - summary flag pulses from the tracker

The bridge decodes ``ahb_haddr[11]`` and never passes a history address to
this unit. Word addresses 10 to 511 (byte addresses 0x028 to 0x7FF) read 0,
and writes to them and to the read-only registers change nothing.

Control registers
-----------------

CTRL, DETECT and WINDOW each sit behind a clock gate of their own
(``ptk_clock_gate``, test enable ``scan_en``) whose enable is the write strobe
decoded for that address. The registers load the write word directly, with no
multiplexer. CTRL holds 9 flops, DETECT 25 and WINDOW 28. RANGE has only four
bits, which is below the eight that a clock gate needs, so it is an ordinary
register with a load enable.

CTRL[15:12] is reserved for the wall margin and has no flops in this
revision. It reads 0. The wall-margin revision adds four flops there, behind
the CTRL clock gate (:doc:`../eco`).

``restart`` is a register. It is high for the one cycle after a write of CTRL
with bit 0 set while ``CTRL.enable`` is 0, which is the first cycle in which
``run`` is high. A write of 1 while the datapath already runs gives no pulse.

ERRORS
------

Each bit of ERRORS is set by a one-cycle flag pulse from the tracker and
cleared by a write with a 1 in its position. In the same cycle the clear
applies to the old value and the new flag is added afterwards, so a flag
raised in the cycle of the write stays set:
``errors = (errors & ~clear) | flags``.

Status words
------------

STATUS.slots is the parameter ``NUM_SLOTS``. STATUS.enabled is the same flop
as ``CTRL.enable``. The other status fields are wired from the units that own
them and are read as they are in the cycle of the read, with no extra
register.

Verification
------------

The short Verilator run described in :doc:`bridge` read every register after
reset, wrote all ones to each control register and read back the masked
value, checked that writes to read-only and unused addresses change nothing,
counted the restart pulses for writes of 1, 1, 0 and 1 to CTRL, and compared
ERRORS with a model in every core cycle through 40 writes with random flag
pulses.
