Clocking, resets and test
=========================

Timaru-PTK has two clocks. ``clk_core`` drives every datapath register, the
control and status registers, the core side of the bridge and all eight
memories. ``clk_fabric`` (16.666 ns, 60 MHz) drives only the AHB side of the
bridge, about 90 flops. The two clocks are asynchronous, and the bridge is the
only place where signals pass between them.

The block is built in two speed grades from the same RTL, whose clocks differ
only in the period of ``clk_core``. It is 8.5 ns (117.6 MHz) in the released
grade ``ptk`` and 7.5 ns (133.3 MHz) in the grade ``ptk_133``, and each
wall-margin revision takes the period of its grade. The period is set once for
each level, in ``constraints/period_LEVEL.sdc``, and the clock, the four
crossing bounds of the bridge, the association loop's bound and the scan ports'
budget in ``func`` are derived from it in the shared constraints.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period, ``ptk``
     - period, ``ptk_133``
     - registers
   * - ``clk_core``
     - 8.5 ns
     - 7.5 ns
     - all units, the register unit, the core side of the bridge, the memories
   * - ``clk_fabric``
     - 16.666 ns
     - 16.666 ns
     - the bridge's transfer state, holding registers, response registers,
       acknowledge synchroniser and core-in-reset flag

Clock gates are ``ptk_clock_gate`` instances with ``scan_en`` as the test
enable, and each has at least eight flops behind it. Those of the control
units are:

.. list-table::
   :header-rows: 1

   * - instance
     - clock
     - flops
     - enable
   * - ``u_regs.u_ctrl_gate``
     - ``clk_core``
     - 9
     - write of CTRL
   * - ``u_regs.u_detect_gate``
     - ``clk_core``
     - 25
     - write of DETECT
   * - ``u_regs.u_window_gate``
     - ``clk_core``
     - 28
     - write of WINDOW
   * - ``u_history.u_record_gate``
     - ``clk_core``
     - 64
     - record push
   * - ``u_history.u_kept_gate``
     - ``clk_core``
     - 32
     - high word of a low-word read
   * - ``u_history.u_answer_gate``
     - ``clk_core``
     - 32
     - answer of a history read
   * - ``u_bridge.u_core_word_gate``
     - ``clk_core``
     - 32
     - register read executed, or history read answered
   * - ``u_bridge.u_address_gate``
     - ``clk_fabric``
     - 11
     - address phase taken, fabric reset high
   * - ``u_bridge.u_write_data_gate``
     - ``clk_fabric``
     - 32
     - first cycle of a write data phase
   * - ``u_bridge.u_read_word_gate``
     - ``clk_fabric``
     - 32
     - read acknowledged

In the wall-margin revision the CTRL gate also clocks the four margin flops,
on two of its leaves (``runs/eco.rst``, run of commit cdc009d).

The labeler's gates hold its datapath registers in every cycle in which they
would load their own value or a value that nothing reads (:doc:`units/labeler`).
Each runs on ``clk_core``. The share is that of the workload's cycles in which
the enable is high, as the power breakdown's probe counted it on the RTL of
cb36b2d (263,191 cycles, ``runs/power.rst``, "Breakdown of the new base").

.. list-table::
   :header-rows: 1

   * - instance
     - flops
     - enable
     - share
   * - ``u_labeler.g_queue[*].u_payload_gate``, 32 gates
     - 52 each
     - push into the entry
     - 9.1e-05 to 9.5e-05
   * - ``u_labeler.g_queue[*].u_state_gate``, 32 gates
     - 10 each
     - push into the entry, union, or conversion of the entry at the head
     - 1.1e-04 to 1.3e-04
   * - ``u_labeler.g_line_group[*].u_gate``, 16 gates
     - 64 each
     - beat that writes into the group, or union
     - 0.0623
   * - ``u_labeler.u_near_gate``
     - 24
     - beat
     - 0.9960
   * - ``u_labeler.u_s1_gate``
     - 63
     - ``read_issue``
     - 0.0030
   * - ``u_labeler.u_s2_gate``
     - 63
     - ``s1_valid``
     - 0.0030
   * - ``u_labeler.u_write_gate``
     - 43
     - ``s2_valid``
     - 0.0030
   * - ``u_labeler.u_carry_gate``
     - 43
     - ``s2_valid`` with an absorb in stage 2
     - 2.3e-05
   * - ``u_labeler.u_list_a_capture_gate``
     - 44
     - ``list_a_accessed``, list A enabled in the previous cycle
     - 0.0041
   * - ``u_labeler.u_list_b_capture_gate``
     - 44
     - ``list_b_accessed``, list B enabled in the previous cycle
     - 0.0022
   * - ``u_labeler.u_pending_gate``
     - 43
     - ``run_end``, without ``final_push`` or ``restart``
     - 0.0050

Resets
------

``rst_core_n`` and ``rst_fabric_n`` are active low and asserted
asynchronously. ``rst_core_n`` is released through a two-stage
``ptk_reset_sync`` of ``clk_core`` (``u_reset_core``), whose output resets
every register of that domain and is released at the second rising edge of
``clk_core`` after the pin rises. ``rst_fabric_n`` resets every register of
``clk_fabric``, all in the bridge, straight from the pin: the integration
releases it synchronously to ``clk_fabric`` (:doc:`integration`), so the
bridge takes a transfer at the first rising edge after the release. Its
release is timed as a bus input, with recovery and removal at every register
that it resets. Each reset must be held low for at least three ``clk_fabric``
cycles.

``rst_core_n`` also resets a third ``ptk_reset_sync``, in ``clk_fabric``
(``u_bridge.u_core_reset_seen``), whose output is the core-in-reset flag
before it is resynchronised. The raw ``rst_core_n`` reaches only these two
synchronisers.

Registers without reset are the bridge's holding registers and read word,
the history's record buffer, read capture, kept word and answer register. Each
is written before anything reads it. ``restart`` is not a reset. It is a
one-cycle pulse from the register unit that the datapath units treat as a
return to their state after reset.

Crossings
---------

Every crossing is in ``u_bridge``. The request and the acknowledge are the
only signals that are synchronised. Everything else that crosses is held
stable from before the synchronised signal that qualifies it changes until
after the receiving side has used it.

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - to
     - scheme
     - bound, ``ptk`` / ``ptk_133``
   * - request
     - ``fabric_request`` (``clk_fabric``)
     - ``u_request_sync`` (``clk_core``)
     - synchroniser, two stages, reset to 1
     - 8.5 / 7.5 ns
   * - held address and direction
     - ``held_address``, ``held_write`` (``clk_fabric``)
     - register unit, history address and kept-word match, core side of the
       bridge (``clk_core``)
     - qualified by ``u_request_sync``
     - 8.5 / 7.5 ns
   * - held write data
     - ``held_write_data`` (``clk_fabric``)
     - control registers (``clk_core``)
     - qualified by ``u_request_sync``
     - 8.5 / 7.5 ns
   * - acknowledge
     - ``core_ack`` (``clk_core``)
     - ``u_ack_sync`` (``clk_fabric``)
     - synchroniser, two stages, reset to 1
     - 8.5 / 7.5 ns
   * - read word
     - ``core_read_word`` (``clk_core``)
     - ``ahb_hrdata`` flops (``clk_fabric``)
     - qualified by ``u_ack_sync``
     - 8.5 / 7.5 ns
   * - core reset into the fabric
     - ``rst_core_n`` pin
     - ``u_core_reset_seen`` (``clk_fabric``)
     - reset synchroniser, two stages
     - 8.0 ns from the reset pin, both grades
   * - core-in-reset flag
     - ``u_core_reset_seen`` output, which falls asynchronously
     - ``u_core_alive_sync`` (``clk_fabric``)
     - synchroniser, two stages, reset to "core running"
     - none (same clock)

Each of the four bounds is one core period of the level, and each reason
below holds at either period.

The held address, direction and write data are loaded at or before the
``clk_fabric`` edge that raises the request. The core uses them in the cycle
after the second synchroniser stage rises, which is at least two ``clk_core``
periods after that edge (17 ns in ``ptk``, 15 ns in ``ptk_133``). The bound of
one core period (8.5 or 7.5 ns) therefore leaves them settled a full period
early, even through the register read multiplexer that lies on the path to the
read word register. The longest of these paths, from ``held_address`` through
that multiplexer to ``core_read_word``, arrives 5.16 ns after its clock pin,
with a library setup time of 0.39 ns, in the slow-corner ``func`` report of
the release 1.1 run (commit e863eea, ``runs/release.rst``). It leaves 2.95 ns
under 8.5 ns, so the released layout would leave 1.95 ns under 7.5 ns.

The read word is loaded at the same ``clk_core`` edge as the acknowledge
rises, and is sampled by the fabric two ``clk_fabric`` edges after the
acknowledge synchroniser first samples it, at least 33.3 ns later. The bound
leaves it settled at least 24.8 ns before that in ``ptk`` and 25.8 ns in
``ptk_133``.

The same bound is used for the synchronised signals themselves. A request and
the transfer held behind it both arrive within one core period of their
launching edge, so they are never more than one stage of the core-side
synchroniser apart (8.5 or 7.5 ns). An acknowledge and its read word likewise
arrive within one core period, under half a stage of the fabric-side
synchroniser (16.666 ns). Neither handshake signal can therefore outrun the
data it qualifies by more than a stage. The hold check is not meaningful on
these paths.

The bound of 8.0 ns from ``rst_core_n`` does not follow the period and is the
same in both grades. Its release is resynchronised, or comes straight from
the pin in test mode, so the bound only keeps the reset tree short. In test
mode ``rst_fabric_n``, which the tester holds high through shift and capture,
has the same bound.

The core-in-reset flag's first pair of flops falls asynchronously with the pin,
so their output is a crossing even though both ends are clocked by
``clk_fabric``. The timing check sees a normal ``clk_fabric`` path there, and
the crossing is handled by the two further flops, which no other logic reads
around.

No false path or multicycle path inside one clock is used.

Association loop under OCV
--------------------------

The association loop (``u_tracker`` ``claimed`` and ``valid`` back to
themselves) has a ``set_max_delay`` of half the core period, 4.25 ns in ``ptk``
and 3.75 ns in ``ptk_133``. The bound counts from the launching edge, so the
data arrival includes the launch clock latency and the required time the
capture clock latency. The sign-off derates every cell and net by 5%
(``constraints/electrical.sdc``): late (1.05) on the launch clock and the data,
early (0.95) on the capture clock.

Both clock paths of a loop path run through the same buffers from the
``clk_core`` port down to the last tree cell that they share. That stretch is
one set of buffers, which cannot be slow for the launch and fast for the
capture at the same time, yet the derates count it so, and add a skew of 10% of
its nominal delay (Common Path Pessimism, the passage "How would the situation
change when there's a common clock path?", and Clock Reconvergence Pessimism
Removal, section 1, "Why the pessimism exists at all"). The timer credits the
difference between the late and the early arrival at the common cell back to
the required time, in the ``clock reconvergence pessimism`` line of the report
(Clock Reconvergence Pessimism Removal, section 2, "A concrete number"). That
one line removes both halves of the derate on the common stretch, so it is
counted once. The latencies in the table keep their derates and already include
the common stretch, so the slack with the credit is the sign-off figure and
takes no further correction. The slack without the credit counts the common
stretch twice, late and early. Below the common cell the derate stays, because
the two branches are separate buffers.

The table below is the released grade's. It is generated by
``scripts/loop_clock_paths.py`` from the slow-corner ``func`` setup report of
the whole sign-off run named in its column heading,
``build/signoff/ptk`` of the ``make signoff`` run from a clean checkout of
commit cdc009d, whose figures equal those of the earlier run of bdd4a1a on the
same layout. ``make loop-tables LOOP_RUN=DIR
LOOP_COMMIT=ID LOOP_ECO_RUN=DIR LOOP_ECO_COMMIT=ID`` rewrites it, and the
revision's in ``runs/eco.rst``, from other runs. The script fails on a report
with no loop path or with a path that it cannot read, and where the credit
differs from the late less the early arrival at the common cell.

.. table made by make loop-tables from scripts/loop_clock_paths.py
.. list-table::
   :header-rows: 1

   * - figure
     - build/signoff/ptk (cdc009d)
   * - worst loop path
     - ``u_tracker.valid[7]`` to ``u_tracker.claimed[19]``
   * - bound, ``set_max_delay`` (ns)
     - 4.250
   * - launch clock latency, late (ns)
     - 1.731
   * - capture clock latency, early (ns)
     - 1.542
   * - last clock tree cell common to both
     - ``clkbuf_3_5__f_clk_core`` (sg13g2_buf_16)
   * - common path to it, late / early (ns)
     - 0.842 / 0.762
   * - clock reconvergence pessimism, credited (ns)
     - 0.080
   * - data arrival, launch latency included (ns)
     - 4.548
   * - data path from the clock pin (ns)
     - 2.817
   * - setup uncertainty, library setup time (ns)
     - 0.250, 0.350
   * - data required (ns)
     - 5.272
   * - slack with the credit (ns)
     - +0.724
   * - slack without the credit (ns)
     - +0.644

In that run the common stretch (the port and four buffers) takes 0.842 ns late
and 0.762 ns early, 0.802 ns nominal, and the credit of 0.080 ns is 10% of it.
The worst loop path is also the worst setup path of the released grade.

The latencies, the credit and the data path of a loop path do not depend on
the bound, so a bound 0.5 ns tighter takes 0.5 ns from its slack. On
the released layout the worst loop path would keep +0.224 ns against the
grade's 3.75 ns, and the wall-margin revision's worst loop path (+0.530 ns in
the same run, ``runs/eco.rst``) would keep +0.030 ns. The grade keeps the bound
at half the period so that the revision's term still fits, and its revision
must close at 3.75 ns too. In the sixth whole sign-off run (commit 737f744,
``runs/signoff.rst``) the grade's worst loop path keeps +0.235 ns
(``claimed[5]`` to ``claimed[19]``) and its revision's +0.189 ns
(``claimed[12]`` to ``valid[2]``), by ``make LEVEL=ptk_133 path-classes`` on
each run.

In the released layout the 48 loop registers lie within 95 by 144 um, under 11
leaves. The routed database of that layout (``build/ptk/route.odb``, whose DEF
the run read, summarised by ``make loop-tree``) splits them directly below
``clkbuf_3_5__f_clk_core``, the fourth buffer from the port: 34 registers sit
under ``clkbuf_leaf_6_clk_core`` with ten buffers to each register, and 14
under ``clkbuf_leaf_7_clk_core`` with nine. These two are the first buffers of
the two branches below the split and drive further buffers, so the 11 leaves
that drive the registers lie below them, in spite of the names that the tree
builder gave them. Of the 2,256 ordered pairs of loop registers, 952 share only
those four buffers, and the others share eight or more. The registers of one
branch therefore share most of the tree, but the worst loop paths cross the
split. Every loop path of the report that crosses it has the 0.080 ns credit,
while ``claimed[1]`` to ``claimed[7]`` (one leaf) gets 0.161 ns and
``valid[7]`` to ``valid[19]`` (common down to ``clkbuf_8_17__f_clk_core``) gets
0.148 ns. The placement and tree figures of this paragraph were read by ``make
loop-tree`` at commit ef72481, and again, the same, on the layout rebuilt from
commit be9e45c. The output is kept in ``runs/routed.rst`` under "Loop registers
in the tree".

On the worst path the launch latency exceeds the capture latency by 0.190 ns.
Of this, 0.080 ns is credited, about 0.026 ns is the real difference between
the branches (the launch branch has one buffer more), and about 0.083 ns is the
derate on the separate branches. If the loop registers were grouped under one
buffer above their leaves (at least six leaves, because of the fanout limit of
8), every loop path would share the tree down to that buffer, as ``valid[7]``
to ``valid[19]`` does, and only the leaf buffers would stay derated. By this
reading of the report the worst loop path would gain about 0.07 ns, and most of
the real difference between the branches would go too. This is an estimate, not
a layout that was built. The wall-margin revision keeps the tree frozen, so
only a new base layout could take it (Clock Reconvergence Pessimism Removal,
section 6, "Practical sign-off guidance").

Test mode
---------

In test mode (``scan_mode`` high, ``scan_en`` high to shift) the two reset
synchronisers are bypassed, so every reset, and the core-in-reset flag before
its resynchronisation, comes straight from its pin. The memory wrappers hold
their enables off, so capture leaves the memory contents alone. ``scan_en``
opens every clock gate. Scan is inserted in the layout: eight chains on
``clk_core`` and chain 8 on ``clk_fabric``, which holds the fabric flops of the
bridge. In the RTL ``scan_out`` is tied low and ``scan_in`` is not read. No
chain may end on the first stage of a synchroniser.

The ``shift`` mode of the sign-off constraints holds ``scan_mode`` at 1 and
leaves ``scan_en`` free, with both clocks at 40 ns (25 MHz) and a 10 ns budget
outside the block on every port, in both grades. One timing run therefore
covers both shift (``scan_en`` high, chain paths) and capture (``scan_en`` low,
functional paths at the tester's clock). The ``func`` mode holds both at 0. The
layout's own constraints (``constraints/flow.sdc``) leave both free, so that
repair sees every path of either mode.

In ``func`` the scan ports are idle, but the core chains' ports still time as
``clk_core`` ports. Half the core period is left outside the block on
``scan_in[7:0]`` and ``scan_out[7:0]``, 4.25 ns in ``ptk`` and 3.75 ns in
``ptk_133``, and 8.3 ns of ``clk_fabric`` on ``scan_in[8]`` and
``scan_out[8]`` in both grades.
