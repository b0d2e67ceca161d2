AHB bridge
==========

The bridge (``ptk_ahb_bridge``) is an AHB-Lite slave on ``clk_fabric`` that
executes each transfer in ``clk_core``. The fabric side takes the address
phase into holding registers and raises a request. The core side executes the
transfer once on the rising edge of the synchronised request, returns a read
word and raises an acknowledge. The handshake is four-phase (request up,
acknowledge up, request down, acknowledge down), and each direction passes a
two-stage ``ptk_sync``. The crossings and their constraints are listed in
:doc:`../clocking`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - clock
     - function
   * - ``clk_fabric``, ``rst_fabric_n``
     - 1, 1
     -
     - fabric clock and the fabric reset pin, released synchronously to
       ``clk_fabric``
   * - ``rst_core_pin_n``
     - 1
     - async
     - the core reset pin, for the core-in-reset flag
   * - ``scan_en``, ``scan_mode``
     - 1, 1
     -
     - clock gate test enable, reset synchroniser bypass
   * - ``ahb_*``
     - as the top
     - ``clk_fabric``
     - AHB-Lite slave, without ``ahb_hsize``
   * - ``clk_core``, ``rst_core_n``
     - 1, 1
     -
     - core clock and the synchronised core reset
   * - ``reg_write``, ``reg_address``, ``reg_write_data``, ``reg_read_data``
     - 1, 9, 32, 32
     - ``clk_core``
     - to the register unit
   * - ``read_request``, ``read_word_addr``, ``read_cancel``, ``read_done``, ``read_data``
     - 1, 9, 1, 1, 32
     - ``clk_core``
     - to the history unit

Fabric side
-----------

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are high and the fabric side is idle. ``ahb_haddr[11:2]`` and ``ahb_hwrite``
are held in 11 flops behind one clock gate, and ``ahb_hwdata`` in 32 flops
behind another, loaded in the first cycle of the data phase. The holding
registers have no reset. ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata``
come straight from flops.

.. list-table::
   :header-rows: 1

   * - state
     - ``ahb_hreadyout``, ``ahb_hresp``
     - leaves when
   * - idle
     - 1, 0 (1, 1 in the second cycle of an ERROR)
     - a transfer is taken
   * - write data
     - 0, 0
     - after one cycle, with the write word held
   * - wait for acknowledge low
     - 0, 0
     - the synchronised acknowledge is low; the request rises
   * - pending
     - 0, 0
     - the synchronised acknowledge is high; the request falls, the read word
       is loaded into ``ahb_hrdata`` and ``ahb_hreadyout`` rises
   * - error
     - 0, 1
     - after one cycle, to idle with ``ahb_hresp`` still high

A read with the acknowledge already low goes from idle to pending in one step.
The fabric side raises a request only while its synchronised acknowledge is
low. The acknowledge synchroniser resets to 1, so after a fabric reset the
fabric side waits until it has seen the acknowledge low, and an acknowledge of
a transfer that the reset dropped is never taken for a new one.

With the core idle and the acknowledge low, a register read has three to five
wait states at a core period of 7.5 ns and four to five at 8.5 ns: the request
crosses into the faster ``clk_core`` in two or three core cycles, and the
acknowledge comes back through two ``clk_fabric`` stages.

Core-in-reset flag
------------------

``rst_core_n`` is taken from the pin into a ``ptk_reset_sync`` in
``clk_fabric``. Its output falls at once when the pin falls and rises two
``clk_fabric`` edges after the pin rises, so even a core reset pulse shorter
than a fabric cycle leaves it low for at least two full cycles. Because it
falls asynchronously, it passes two more ``clk_fabric`` flops (a
``ptk_sync`` reset to "core running") before any logic reads it.

While the flag shows the core in reset, a transfer in the write data, wait or
pending state ends with the two-cycle ERROR response and drops its request,
and a new transfer goes from idle to ERROR. A pending transfer therefore ends
within five ``clk_fabric`` cycles of the pin falling: up to one cycle until the
first flop samples, two through the synchroniser, and two of ERROR. The flag
clears four ``clk_fabric`` edges after the pin rises, and until then every
transfer ends with ERROR.

Core side
---------

The request synchroniser and the edge detector behind it reset to 1, so a
request that is high when the core leaves reset gives no rising edge and is
never executed. On a rising edge the core side executes the transfer in that
cycle, from the holding registers:

.. list-table::
   :header-rows: 1

   * - transfer
     - action
     - acknowledge
   * - register write
     - ``reg_write`` for one cycle
     - next cycle
   * - register read
     - ``reg_read_data`` loaded into the read word register
     - next cycle
   * - history write
     - none
     - next cycle
   * - history read
     - ``read_request`` for one cycle, then wait for ``read_done`` and load
       ``read_data``
     - the cycle after ``read_done``

The acknowledge stays high while the synchronised request is high and falls
in the cycle after it falls. If the request falls while a history read is
still waiting, ``read_cancel`` is raised for one cycle and no acknowledge is
given. The read word register (32 flops, behind a clock gate, no reset) only
changes when a transfer executes, so it is stable while the acknowledge is
high.

Fabric reset
------------

``rst_fabric_n`` clears the request, the state and the response flops, so
``ahb_hreadyout`` is high and ``ahb_hresp`` low during the reset. A pending
transfer is dropped. The holding registers keep their contents, and their
clock gates stay closed while the fabric reset is low, because
the core may execute the request that the reset dropped. That can only happen
within three core cycles of the request falling, and the reset lasts at least
three ``clk_fabric`` cycles, so the held address and data are stable while the
core may still use them. A write in flight therefore takes effect in full, in
one core cycle, or not at all.

``rst_fabric_n`` reaches the fabric side straight from the pin, with no
synchroniser, because the integration releases it synchronously to
``clk_fabric`` (:doc:`../integration`); its release is timed as a bus input,
with recovery and removal at every register that it resets. The fabric side
therefore takes an address phase at the first rising edge after the release.
The acknowledge and core-in-reset synchronisers start from 1 at that edge, so
a transfer taken there waits until the acknowledge of any dropped transfer has
fallen and ends with ERROR if the core is in reset; otherwise it completes
with OKAY. No transfer ends with OKAY without being executed.

Verification
------------

The bridge, the register unit and the history were run together at the top
level in a short Verilator testbench with stub datapath units and
``clk_core`` at 8.5 ns and ``clk_fabric`` at 16.666 ns. All checks passed:

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - register reads after reset, writes and read-back of every control
       register, writes to read-only and unused addresses
     - values as the register map
   * - a history read pending behind a sweep, core reset of three fabric
       cycles
     - ERROR, four fabric cycles after the pin fell
   * - the same with a core reset pulse of 5 ns
     - ERROR, no hang
   * - transfers during a core reset and from the first cycle after it
     - ERROR for one read, then OKAY with reset values
   * - fabric reset at 60 points spread over a write to DETECT, then a
       transfer at the first edge that the bridge can take
     - the transfer completes, and DETECT holds the old or the new word in
       full every time
   * - fabric reset during a history read pending behind a sweep, a write in
       the first cycle that the bridge can take, then reads
     - the write took effect and each read returned its own word
   * - a monitor on every ERROR response
     - always two cycles

A version whose edge detector reset to 0 failed two of these cases. That
testbench is not kept in the repository, and no record of its runs is in
``runs/``. The project testbench, gate-level runs and the four-state run are
not covered here.
