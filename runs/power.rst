Power breakdown
===============

Breakdown of release 1.3
------------------------

Release 1.3's base (``ptk`` at 324a172) draws 43.70 mW on the workload at the
typical corner. The figure comes from a ``signoff run --only power`` of
324a172's release build, written to the folder ``bd13/ptk`` on 2026-12-22
(302 s). It annotates the routed netlist with the activity of a zero-delay
simulation of ``test=workload`` (263,190 ``clk_core`` cycles, 16 frames).
Its ``report.json`` gives:

.. code-block:: text

   power_mw=43.696  internal_power_mw=35.874  switching_power_mw=7.806  leakage_power_mw=0.016
   clock_power_mw=11.828  sequential_power_mw=26.488  combinational_power_mw=1.297  macro_power_mw=4.083

The tables below were written by ``scripts/power_breakdown.py`` through
``make power-breakdown POWER_RUN=<run folder> POWER_RTL=<324a172's rtl>``. The
script takes the run's per-instance power, its pin activity and its final
netlist, traces every flop's clock pin back to its gate or clock port, and
groups the flops by the name patterns of ``tests/power/groups.tsv``. The
change shares come from a probe bound into the locked testbench, built with
324a172's RTL in a binary of its own and run on ``+test=workload`` (263,191
cycles, ``BENCH PASS``). Each row has an id, and every later change cites
the row it acts on.

By kind
~~~~~~~

===  ====================================  ======  =====
row  kind                                  mW      %
===  ====================================  ======  =====
K1   clock buffers and inverters           4.779   10.9
K2   clock-net switching                   6.645   15.2
K3   clock gates                           0.405   0.9
K4   registers                             26.488  60.6
K5   combinational top                     0.193   0.4
K6   combinational u_background            0.455   1.0
K7   combinational u_bridge                0.000   0.0
K8   combinational u_history               0.000   0.0
K9   combinational u_labeler               0.034   0.1
K10  combinational u_pixel_in              0.026   0.1
K11  combinational u_registration          0.582   1.3
K12  combinational u_regs                  0.000   0.0
K13  combinational u_reset_core            0.000   0.0
K14  combinational u_reset_fabric          0.000   0.0
K15  combinational u_track_out             0.000   0.0
K16  combinational u_tracker               0.006   0.0
K17  memory u_background.g_bank[0].u_bank  0.958   2.2
K18  memory u_background.g_bank[1].u_bank  0.958   2.2
K19  memory u_background.g_bank[2].u_bank  0.958   2.2
K20  memory u_background.g_bank[3].u_bank  0.958   2.2
K21  memory u_history.u_memory             0.043   0.1
K22  memory u_labeler.u_list_a             0.056   0.1
K23  memory u_labeler.u_list_b             0.047   0.1
K24  memory u_labeler.u_table              0.105   0.2
     total                                 43.696  100.0
===  ====================================  ======  =====

The rows add up to 43.696 mW against the run's power_mw of 43.696 mW (difference -0.0000 mW). The clock rows give 11.828 mW against its clock_power_mw of 11.828 mW. Leakage is 0.016 mW of the total.

By unit
~~~~~~~

===  ==============  =========  =====  =====  ========  ==========  ========
row  unit            registers  gates  logic  memories  clock tree  total mW
===  ==============  =========  =====  =====  ========  ==========  ========
U1   u_labeler       16.432     0.037  0.034  0.208     0.000       16.711
U2   clock tree      0.000      0.000  0.000  0.000     11.412      11.412
U3   u_background    3.079      0.040  0.455  3.832     0.000       7.406
U4   u_registration  3.516      0.235  0.582  0.000     0.000       4.333
U5   u_tracker       1.478      0.089  0.006  0.000     0.000       1.573
U6   u_track_out     0.646      0.000  0.000  0.000     0.000       0.646
U7   u_pixel_in      0.537      0.000  0.026  0.000     0.000       0.563
U8   top             0.288      0.000  0.193  0.000     0.000       0.482
U9   u_history       0.388      0.005  0.000  0.043     0.000       0.437
U10  u_bridge        0.057      0.004  0.000  0.000     0.000       0.061
U11  u_regs          0.051      0.005  0.000  0.000     0.000       0.056
U12  u_reset_core    0.010      0.000  0.000  0.000     0.000       0.010
U13  u_reset_fabric  0.005      0.000  0.000  0.000     0.000       0.005
===  ==============  =========  =====  =====  ========  ==========  ========

Combinational cells are counted in the unit of the nearest register, gate or memory that they feed. The clock tree's buffers and inverters stand in a row of their own.

Register groups
~~~~~~~~~~~~~~~

Registers are grouped by RTL register and load condition. The run queue rows
(R1 to R5) hold one field of all 32 entries, and each entry is a group of its
own. The line buffer rows hold the 16 entries behind one gate. Registers that
no pattern names are grouped by register and gate, and the 20 with the most
power follow the named rows.

====  ==================================  =====  =====  =======  =======  =======  =============  ================================
row   group                               flops  mW     leaf mW  clocked  changed  entry changed  clock
====  ==================================  =====  =====  =======  =======  =======  =============  ================================
R1    run queue op                        64     0.307  0.088    1.0000   1.9e-04  5.8e-06        clk_core
R2    run queue end                       32     0.154  0.043    1.0000   1.0e-04  3.2e-06        clk_core
R3    run queue target                    256    1.194  0.352    1.0000   0.0021   7.0e-05        clk_core
R4    run queue source                    256    1.190  0.341    1.0000   0.0019   5.9e-05        clk_core
R5    run queue blob                      1376   5.942  1.810    1.0000   0.0029   9.2e-05        clk_core
R6.0  line buffer group 0                 128    0.646  0.116    0.9960   0.0775   0.0100         u_labeler.g_line_group[0].u_gate
R6.1  line buffer group 1                 128    0.645  0.116    0.9960   0.0774   0.0100         u_labeler.g_line_group[1].u_gate
R6.2  line buffer group 2                 128    0.645  0.119    0.9960   0.0774   0.0100         u_labeler.g_line_group[2].u_gate
R6.3  line buffer group 3                 128    0.644  0.114    0.9960   0.0774   0.0100         u_labeler.g_line_group[3].u_gate
R6.4  line buffer group 4                 128    0.643  0.109    0.9960   0.0774   0.0100         u_labeler.g_line_group[4].u_gate
R6.5  line buffer group 5                 128    0.644  0.116    0.9960   0.0774   0.0100         u_labeler.g_line_group[5].u_gate
R6.6  line buffer group 6                 128    0.645  0.114    0.9960   0.0774   0.0100         u_labeler.g_line_group[6].u_gate
R6.7  line buffer group 7                 136    0.685  0.123    0.9960   0.0812   0.0100         u_labeler.g_line_group[7].u_gate
R7    list_a_capture                      44     0.189  0.053    1.0000   0.0022   0.0022         clk_core
R8    list_b_capture                      44     0.187  0.054    1.0000   0.0012   0.0012         clk_core
R9    table_capture                       2      0.008  0.003    1.0000   3.2e-04  3.2e-04        clk_core
R10   engine stage 1                      63     0.281  0.082    1.0000   0.0065   0.0051         clk_core
R11   engine stage 2                      63     0.281  0.080    1.0000   0.0065   0.0051         clk_core
R12   last_write_blob                     43     0.182  0.052    1.0000   0.0030   0.0030         clk_core
R13   carry_blob                          43     0.194  0.052    1.0000   2.3e-05  2.3e-05        clk_core
R14   pending_blob                        43     0.179  0.055    1.0000   0.0050   0.0050         clk_core
R15   output skid buffer                  65     0.328  0.082    1.0000   0.0000   0.0000         clk_core
R16   output register                     65     0.308  0.080    1.0000   5.4e-04  5.3e-04        clk_core
R17   spare flops                         57     0.288  0.151    1.0000                           clk_core
R18   u_registration.g_column.sum         1920   2.170  0.015    0.0078   0.9960   0.0078         128 gates
R19   u_background.delay_line             232    1.203  0.297    1.0000   0.9961   0.9960         clk_core
R20   u_tracker.record_data               64     0.303  0.088    1.0000   5.4e-04  5.4e-04        clk_core
R21   u_background.update_beat            46     0.248  0.058    1.0000   0.9960   0.9960         clk_core
R22   u_background.request_beat           46     0.244  0.061    1.0000   0.9960   0.9960         clk_core
R23   u_background.select_beat            46     0.242  0.060    1.0000   0.9960   0.9960         clk_core
R24   u_background.access_beat            46     0.238  0.059    1.0000   0.9960   0.9960         clk_core
R25   u_background.step_beat              46     0.235  0.058    1.0000   0.9960   0.9960         clk_core
R26   u_history.read_capture              32     0.162  0.044    1.0000   7.6e-06  7.6e-06        clk_core
R27   u_tracker.pre                       24     0.121  0.048    1.0000   4.6e-04  4.6e-04        clk_core
R28   u_tracker.sweep_select              24     0.121  0.031    1.0000   5.3e-04  5.3e-04        clk_core
R29   u_tracker.claimed                   24     0.121  0.031    1.0000   7.9e-04  7.9e-04        clk_core
R30   u_tracker.load_slot                 24     0.121  0.027    1.0000   5.1e-04  5.1e-04        clk_core
R31   u_tracker.pending                   24     0.121  0.029    1.0000   4.8e-04  4.8e-04        clk_core
R32   u_background.g_assembly_byte.level  64     0.112  0.008    0.1229   0.7852   0.0982         8 gates
R33   u_tracker.valid                     24     0.107  0.031    1.0000   7.6e-05  7.6e-05        clk_core
R34   u_pixel_in.skid_entry               20     0.104  0.026    1.0000   0.0000   0.0000         clk_core
R35   u_registration.row_sum              15     0.094  0.020    1.0000   0.9960   0.9960         clk_core
R36   u_registration.column_read          15     0.086  0.023    1.0000   0.9590   0.9590         clk_core
R37   u_tracker.frame_number              16     0.076  0.021    1.0000   6.1e-05  6.1e-05        clk_core
====  ==================================  =====  =====  =======  =======  =======  =============  ================================

The 1068 groups hold 10550 flops and 26.488 mW. Named rows come first, then the 20 largest of the other 274 registers. Clocked is the share of cycles in which the flops' clock pins rise (flop-weighted), changed the share in which any bit of the row changes, and entry changed the same share for each of the row's groups (its entries), weighted by flops. Leaf mW is the power of the clock leaves that drive the flops, shared out over each leaf's sinks.

Memories
~~~~~~~~

===  =============================  ====  =====  ============  ===========  ============  ================  ==================  ======  =======  ===============
row  memory                         port  mW     clock pin mW  reads/frame  writes/frame  used reads/frame  idle enable cycles  share   idle mW  enables held mW
===  =============================  ====  =====  ============  ===========  ============  ================  ==================  ======  =======  ===============
M1   u_background.g_bank[0].u_bank  A     0.958  0.650         509.5        541.5         509.5             246375              0.9361  0.061    0.611
M1   u_background.g_bank[1].u_bank  A     0.958  0.650         509.5        541.5         509.5             246375              0.9361  0.061    0.611
M1   u_background.g_bank[2].u_bank  A     0.958  0.650         509.5        541.5         509.5             246375              0.9361  0.061    0.611
M1   u_background.g_bank[3].u_bank  A     0.958  0.650         509.5        541.5         509.5             246375              0.9361  0.061    0.611
M2   u_labeler.u_list_a             A     0.056  0.055         35.9         32.2          32.2              262101              0.9959  0.036    0.054
M2   u_labeler.u_list_b             A     0.047  0.046         20.3         16.3          16.3              262605              0.9978  0.036    0.046
M3   u_labeler.u_table              A     0.105  0.040         48.6         0.0           48.6              262414              0.9970  0.035    0.040
M3   u_labeler.u_table              B            0.065         0.0          56.2                            262292              0.9966  0.058    0.065
M4   u_history.u_memory             A     0.043  0.043         0.1          17.8          0.1               262905              0.9989  0.038    0.043
===  =============================  ====  =====  ============  ===========  ============  ================  ==================  ======  =======  ===============

Accesses are given per frame over the run's 16 frames. Idle enable cycles are cycles with the port's read or write enable high while its memory enable is low, and idle mW is their clock energy from the macro's view, counted cycle by cycle. The power check weighs each enable state of the clock pin by the product of the pins' duties. Clock pin mW is that figure for the run, and enables held mW is how far it falls when the read and write enables are high only in reads and writes. A memory's power stands on its first port.

Over the eight memories the idle enable cycles draw 0.446 mW, and the power check's figure falls by 2.693 mW when the enables are held.

The probe also counted the events that the planned enables use:

===============  ======  =======
event            cycles  share
===============  ======  =======
beat             262144  0.9960
push             774     0.0029
union            6       2.3e-05
head conversion  19      7.2e-05
read_issue       777     0.0030
s1_valid         777     0.0030
s2_valid         777     0.0030
run_end          1316    0.0050
list_a access    1090    0.0041
list_b access    586     0.0022
table read       777     0.0030
===============  ======  =======

Over 263191 clock cycles of the probe run.

What stands out
~~~~~~~~~~~~~~~

Registers draw 26.49 mW (K4) and the clock tree 11.42 mW (K1, K2), together
87% of the figure, while combinational logic draws 1.30 mW. Most registers
hold. The labeler's run queue (R1 to R5, 1,984 flops on the ungated clock)
draws 8.79 mW and its clock leaves another 2.63 mW, yet some entry changes in
no more than 0.29% of the cycles, and each entry in 0.01%. The line buffer
(R6.0 to R6.7, 1,032 flops) is clocked in 99.6% of the cycles because its
gates open on every pixel, but an entry changes in 1% of them. The engine's
stage and capture registers (R7 to R14) change in 0.5% of the cycles or
less. Outside the plan, the output skid buffer (R15, 0.33 mW) never loads on
the workload, since ``m_axis_tready`` stays high, and the output register
(R16), the tracker's ``record_data`` (R20), the history read capture (R26) and
the pixel skid entries (R34) also hold in all but a few cycles. The background
unit's pixel delay and beat stages (R19, R21 to R25) change on every pixel
and are not candidates.

The four background banks draw 0.958 mW each (M1). Their write enable is high
in 94% of the cycles with the memory enable low, because ``memory_write`` is
asserted whenever the bank is not read. The idle enables cost 0.446 mW over
the eight memories, counted cycle by cycle. The power check weighs each
enable state of a memory's clock pin by the product of the pins' duties, so
its figure falls by 2.69 mW when the enables are held, most of it on the
active states of M1, which the product overweights now. The planned saving
below takes the smaller figure.

Planned changes
---------------

Each saving is computed from the rows above by the ``Planned enables`` table
of the script (``plan`` lines of ``tests/power/groups.tsv``). A register
saving is the rows' power times one less the ratio of the new clocked share
to the present one, less 1.91 uW for each new gate (the mean draw of the
present 212 gates). The new clocked shares come from the probe's event
counts. The clock leaf saving is the leaf power that the same flops load,
shared out over each leaf's sinks and scaled by the same ratio.

.. list-table::
   :header-rows: 1

   * - id
     - change
     - rows
     - new clocked share
     - expected saving (mW)
   * - C1
     - Run queue behind per-entry gates (``ptk_clock_gate``, ``scan_en`` as test
       enable). An entry's end, source and blob (52 bits) are clocked on its
       push, its op and target (10 bits) on its push, on a union and on a head
       conversion. 64 gates.
     - R1 to R5
     - 0.0001 (774 pushes over 32 entries, 6 unions, 19 conversions)
     - 8.665 (7.225 for end, source and blob, 1.440 for op and target)
   * - C2
     - Label line buffer held in place with a write pointer, entries in groups
       of 8 behind 16 gates, a group clocked on a write into it or on a union.
     - R6.0 to R6.7
     - 0.0623 (262,144 beats over 16 groups, 6 unions)
     - 4.855
   * - C3
     - Labeler pipeline and captures behind gates: ``s1_*`` on ``read_issue``,
       ``s2_*`` on ``s1_valid``, ``last_write_blob`` and ``carry_blob`` on
       ``s2_valid``, ``list_a_capture`` and ``list_b_capture`` in the cycle
       after their memory's access, ``pending_blob`` on ``run_end``. 6 gates.
       ``table_capture`` (R9, 2 flops, 0.008 mW) stays.
     - R7, R8, R10 to R14
     - 0.0022 to 0.0050
     - 1.478 (0.278, 0.278, 0.373, 0.187, 0.185, 0.177)
   * - C4
     - Memories' read and write enables held low while the memory enable is
       low.
     - M1 to M4
     -
     - 0.446 (idle enable cycles' clock energy; the power check's product of
       duties gives 2.693)
   * - C5
     - Clock tree: the leaf buffers that the flops of C1 to C3 no longer load.
     - leaf mW of R1 to R8, R10 to R14
     - as C1 to C3
     - 3.928 (2.632 for C1, 0.870 for C2, 0.426 for C3)
   * - C6
     - Power recovery by sizing in repair.
     - K5 to K16, leakage
     -
     - 0.077 at most (half of the 0.138 mW in combinational cells above the
       smallest drive and of the 0.016 mW leakage), under 0.1 mW, so not made

C1 to C5 add up to 19.37 mW, against at least 5.2 mW to be planned, so the
goal of 39.3 mW holds even if the register and leaf savings reach only a third
of their estimates (6.75 mW with C4's 0.446 mW). The estimates take a gated
flop that holds as drawing nothing, leave out the new enables' logic, the
gates' own clock pins on the leaves and the rebuilt tree, and rest on one
layout, whereas layouts of one netlist have spread by 0.8 mW. Each change is
judged on the per-instance power of its routed layout, regrouped with the same
table.

Not checked
~~~~~~~~~~~

The product-of-duties figure for C4 is the script's reading of the macro
views, not a power run with the changed activity. The used reads of M1 and M4
count every captured read, as the RTL takes them. Combinational cells carry
no unit in their names, so they are given the unit of the nearest register,
gate or memory that they feed. The probe's run has one cycle more than the
power run's activity (263,191 against 263,190).

Breakdown of the new base
-------------------------

The new base is the RTL of cb36b2d, which carries changes C1 to C4 (C5 follows
from them in the tree, and C6 was not made). Its figure comes from a routed
layout of cb36b2d, sign-off ``--only power``, which draws 20.952 mW on the
workload at the typical corner. Of the spare plan, that layout lacks only the
four loop spares. Its ``report.json`` gives:

.. code-block:: text

   power_mw=20.952  internal_power_mw=16.250  switching_power_mw=4.686  leakage_power_mw=0.016
   clock_power_mw=6.589  sequential_power_mw=11.564  combinational_power_mw=1.410  macro_power_mw=1.389

The tables from "By kind" to "Memories" are the output of ``make
power-breakdown POWER_RUN=<run folder> POWER_RTL=rtl`` at commit f9e566e,
copied without change. That commit's ``tests/power/groups.tsv`` keeps the ids
of 1.3, counts the 16 line buffer groups as R6.0 to R6.15, adds R6.16 (the
neighbour registers ``line_behind``, ``line_above`` and ``line_above_right``)
and R6.17 (``line_pointer``), and counts the enable of every labeler clock
gate. In 1.3, ``line_behind`` stood behind group 7's gate and was counted in
R6.7 (the table of 546981d). The run queue's flops keep their 1.3 names
(``queue_blob[I][B]``) in this netlist, so rows R1 to R5 needed no new
pattern. The probe ran the locked testbench's workload on the RTL of cb36b2d
(263,191 cycles, ``BENCH PASS``), and the power run's ``workload_ns`` of
2,237,123.5 ns is the same 263,191 cycles. The unit rows are numbered by
rank, so their ids differ from those of 1.3.

The whole sign-off of the new base will replace these figures. The same
command on its run folder rewrites the four generated tables and the event
counts, and the "new" columns of the comparison are copied from them.

By kind
~~~~~~~

===  ====================================  ======  =====
row  kind                                  mW      %
===  ====================================  ======  =====
K1   clock buffers and inverters           2.662   12.7
K2   clock-net switching                   3.392   16.2
K3   clock gates                           0.535   2.6
K4   registers                             11.564  55.2
K5   combinational top                     0.202   1.0
K6   combinational u_background            0.452   2.2
K7   combinational u_bridge                0.000   0.0
K8   combinational u_history               0.000   0.0
K9   combinational u_labeler               0.161   0.8
K10  combinational u_pixel_in              0.030   0.1
K11  combinational u_registration          0.559   2.7
K12  combinational u_regs                  0.000   0.0
K13  combinational u_reset_core            0.000   0.0
K14  combinational u_reset_fabric          0.000   0.0
K15  combinational u_track_out             0.000   0.0
K16  combinational u_tracker               0.006   0.0
K17  memory u_background.g_bank[0].u_bank  0.346   1.7
K18  memory u_background.g_bank[1].u_bank  0.346   1.7
K19  memory u_background.g_bank[2].u_bank  0.346   1.7
K20  memory u_background.g_bank[3].u_bank  0.346   1.7
K21  memory u_history.u_memory             0.000   0.0
K22  memory u_labeler.u_list_a             0.001   0.0
K23  memory u_labeler.u_list_b             0.001   0.0
K24  memory u_labeler.u_table              0.001   0.0
     total                                 20.952  100.0
===  ====================================  ======  =====

The rows add up to 20.952 mW against the run's power_mw of 20.952 mW (difference -0.0000 mW). The clock rows give 6.589 mW against its clock_power_mw of 6.589 mW. Leakage is 0.016 mW of the total.

By unit
~~~~~~~

===  ==============  =========  =====  =====  ========  ==========  ========
row  unit            registers  gates  logic  memories  clock tree  total mW
===  ==============  =========  =====  =====  ========  ==========  ========
U1   clock tree      0.000      0.000  0.000  0.000     6.049       6.049
U2   u_background    3.110      0.040  0.452  1.386     0.000       4.988
U3   u_registration  3.509      0.236  0.559  0.000     0.000       4.303
U4   u_labeler       1.469      0.162  0.161  0.003     0.000       1.795
U5   u_tracker       1.479      0.088  0.006  0.000     0.000       1.573
U6   u_track_out     0.644      0.000  0.000  0.000     0.000       0.644
U7   u_pixel_in      0.538      0.000  0.030  0.000     0.000       0.568
U8   top             0.304      0.000  0.202  0.000     0.000       0.506
U9   u_history       0.388      0.005  0.000  0.000     0.000       0.394
U10  u_bridge        0.057      0.004  0.000  0.000     0.000       0.061
U11  u_regs          0.051      0.005  0.000  0.000     0.000       0.056
U12  u_reset_core    0.010      0.000  0.000  0.000     0.000       0.010
U13  u_reset_fabric  0.005      0.000  0.000  0.000     0.000       0.005
===  ==============  =========  =====  =====  ========  ==========  ========

Combinational cells are counted in the unit of the nearest register, gate or memory that they feed. The clock tree's buffers and inverters stand in a row of their own.

Register groups
~~~~~~~~~~~~~~~

=====  ==================================  =====  =====  =======  =======  =======  =============  =================================
row    group                               flops  mW     leaf mW  clocked  changed  entry changed  clock
=====  ==================================  =====  =====  =======  =======  =======  =============  =================================
R1     run queue op                        64     0.000  0.000    1.2e-04  1.9e-04  5.8e-06        32 gates
R2     run queue end                       32     0.000  0.000    9.2e-05  1.0e-04  3.2e-06        32 gates
R3     run queue target                    256    0.001  0.000    1.2e-04  0.0021   7.0e-05        32 gates
R4     run queue source                    256    0.002  0.000    9.2e-05  0.0019   5.9e-05        32 gates
R5     run queue blob                      1376   0.008  0.000    9.2e-05  0.0029   9.2e-05        32 gates
R6.0   line buffer group 0                 64     0.020  0.003    0.0623   3.8e-05  4.7e-06        u_labeler.g_line_group[0].u_gate
R6.1   line buffer group 1                 64     0.020  0.003    0.0623   4.6e-05  5.7e-06        u_labeler.g_line_group[1].u_gate
R6.2   line buffer group 2                 64     0.020  0.004    0.0623   1.5e-04  1.9e-05        u_labeler.g_line_group[2].u_gate
R6.3   line buffer group 3                 64     0.020  0.003    0.0623   3.0e-04  3.8e-05        u_labeler.g_line_group[3].u_gate
R6.4   line buffer group 4                 64     0.020  0.003    0.0623   4.6e-04  5.8e-05        u_labeler.g_line_group[4].u_gate
R6.5   line buffer group 5                 64     0.020  0.004    0.0623   5.2e-04  6.5e-05        u_labeler.g_line_group[5].u_gate
R6.6   line buffer group 6                 64     0.020  0.004    0.0623   5.9e-04  7.4e-05        u_labeler.g_line_group[6].u_gate
R6.7   line buffer group 7                 64     0.020  0.004    0.0623   3.0e-04  4.3e-05        u_labeler.g_line_group[7].u_gate
R6.8   line buffer group 8                 64     0.020  0.004    0.0623   7.0e-04  9.4e-05        u_labeler.g_line_group[8].u_gate
R6.9   line buffer group 9                 64     0.020  0.004    0.0623   3.3e-04  4.7e-05        u_labeler.g_line_group[9].u_gate
R6.10  line buffer group 10                64     0.021  0.004    0.0623   3.2e-04  4.7e-05        u_labeler.g_line_group[10].u_gate
R6.11  line buffer group 11                64     0.020  0.004    0.0623   4.7e-04  6.6e-05        u_labeler.g_line_group[11].u_gate
R6.12  line buffer group 12                64     0.020  0.004    0.0623   6.6e-04  9.1e-05        u_labeler.g_line_group[12].u_gate
R6.13  line buffer group 13                64     0.020  0.004    0.0623   1.3e-04  1.9e-05        u_labeler.g_line_group[13].u_gate
R6.14  line buffer group 14                64     0.020  0.004    0.0623   6.1e-05  7.6e-06        u_labeler.g_line_group[14].u_gate
R6.15  line buffer group 15                64     0.020  0.004    0.0623   3.0e-05  3.8e-06        u_labeler.g_line_group[15].u_gate
R6.16  line buffer neighbours              24     0.120  0.022    0.9960   0.0235   0.0100         u_labeler.u_near_gate
R6.17  line buffer pointer                 7      0.047  0.010    1.0000   0.9960   0.9960         clk_core
R7     list_a_capture                      44     0.001  0.000    0.0041   0.0022   0.0022         u_labeler.u_list_a_capture_gate
R8     list_b_capture                      44     0.001  0.000    0.0022   0.0012   0.0012         u_labeler.u_list_b_capture_gate
R9     table_capture                       2      0.008  0.002    1.0000   3.2e-04  3.2e-04        clk_core
R10    engine stage 1                      63     0.002  0.000    0.0030   0.0030   0.0027         u_labeler.u_s1_gate
R11    engine stage 2                      63     0.001  0.000    0.0030   0.0030   0.0027         u_labeler.u_s2_gate
R12    last_write_blob                     43     0.001  0.000    0.0030   0.0030   0.0030         u_labeler.u_write_gate
R13    carry_blob                          43     0.000  0.000    2.3e-05  2.3e-05  2.3e-05        u_labeler.u_carry_gate
R14    pending_blob                        43     0.002  0.000    0.0050   0.0050   0.0050         u_labeler.u_pending_gate
R15    output skid buffer                  65     0.327  0.075    1.0000   0.0000   0.0000         clk_core
R16    output register                     65     0.307  0.072    1.0000   5.4e-04  5.3e-04        clk_core
R17    spare flops                         60     0.304  0.164    1.0000                           clk_core
R18    u_registration.g_column.sum         1920   2.171  0.014    0.0078   0.9960   0.0078         128 gates
R19    u_background.delay_line             232    1.226  0.267    1.0000   0.9961   0.9960         clk_core
R20    u_tracker.record_data               64     0.303  0.083    1.0000   5.4e-04  5.4e-04        clk_core
R21    u_background.update_beat            46     0.273  0.054    1.0000   0.9960   0.9960         clk_core
R22    u_background.access_beat            46     0.241  0.054    1.0000   0.9960   0.9960         clk_core
R23    u_background.select_beat            46     0.241  0.054    1.0000   0.9960   0.9960         clk_core
R24    u_background.request_beat           46     0.237  0.053    1.0000   0.9960   0.9960         clk_core
R25    u_background.step_beat              46     0.236  0.055    1.0000   0.9960   0.9960         clk_core
R26    u_history.read_capture              32     0.161  0.042    1.0000   7.6e-06  7.6e-06        clk_core
R27    u_tracker.pre                       24     0.121  0.047    1.0000   4.6e-04  4.6e-04        clk_core
R28    u_tracker.sweep_select              24     0.121  0.038    1.0000   5.3e-04  5.3e-04        clk_core
R29    u_tracker.pending                   24     0.121  0.030    1.0000   4.8e-04  4.8e-04        clk_core
R30    u_tracker.load_slot                 24     0.121  0.028    1.0000   5.1e-04  5.1e-04        clk_core
R31    u_tracker.claimed                   24     0.121  0.029    1.0000   7.9e-04  7.9e-04        clk_core
R32    u_background.g_assembly_byte.level  64     0.112  0.007    0.1229   0.7852   0.0982         8 gates
R33    u_tracker.valid                     24     0.107  0.029    1.0000   7.6e-05  7.6e-05        clk_core
R34    u_pixel_in.skid_entry               20     0.103  0.023    1.0000   0.0000   0.0000         clk_core
R35    u_registration.row_sum              15     0.098  0.017    1.0000   0.9960   0.9960         clk_core
R36    u_registration.column_read          15     0.087  0.024    1.0000   0.9590   0.9590         clk_core
R37    u_tracker.frame_number              16     0.076  0.020    1.0000   6.1e-05  6.1e-05        clk_core
=====  ==================================  =====  =====  =======  =======  =======  =============  =================================

The 1073 groups hold 10578 flops and 11.564 mW. Named rows come first, then the 20 largest of the other 276 registers. Clocked is the share of cycles in which the flops' clock pins rise (flop-weighted), changed the share in which any bit of the row changes, and entry changed the same share for each of the row's groups (its entries), weighted by flops. Leaf mW is the power of the clock leaves that drive the flops, shared out over each leaf's sinks.

Memories
~~~~~~~~

===  =============================  ====  =====  ============  ===========  ============  ================  ==================  ======  =======  ===============
row  memory                         port  mW     clock pin mW  reads/frame  writes/frame  used reads/frame  idle enable cycles  share   idle mW  enables held mW
===  =============================  ====  =====  ============  ===========  ============  ================  ==================  ======  =======  ===============
M1   u_background.g_bank[0].u_bank  A     0.346  0.039         509.5        541.5         509.5             0                   0.0000  0.000    0.000
M1   u_background.g_bank[1].u_bank  A     0.346  0.039         509.5        541.5         509.5             0                   0.0000  0.000    0.000
M1   u_background.g_bank[2].u_bank  A     0.346  0.039         509.5        541.5         509.5             0                   0.0000  0.000    0.000
M1   u_background.g_bank[3].u_bank  A     0.346  0.039         509.5        541.5         509.5             0                   0.0000  0.000    0.000
M2   u_labeler.u_list_a             A     0.001  0.000         35.9         32.2          32.2              0                   0.0000  0.000    -0.000
M2   u_labeler.u_list_b             A     0.001  0.000         20.3         16.3          16.3              0                   0.0000  0.000    -0.000
M3   u_labeler.u_table              A     0.001  0.000         48.6         0.0           48.6              0                   0.0000  0.000    0.000
M3   u_labeler.u_table              B            0.000         0.0          56.2                            0                   0.0000  0.000    -0.000
M4   u_history.u_memory             A     0.000  0.000         0.1          17.8          0.1               0                   0.0000  0.000    -0.000
===  =============================  ====  =====  ============  ===========  ============  ================  ==================  ======  =======  ===============

Accesses are given per frame over the run's 16 frames. Idle enable cycles are cycles with the port's read or write enable high while its memory enable is low, and idle mW is their clock energy from the macro's view, counted cycle by cycle. The power check weighs each enable state of the clock pin by the product of the pins' duties. Clock pin mW is that figure for the run, and enables held mW is how far it falls when the read and write enables are high only in reads and writes. A memory's power stands on its first port.

Over the eight memories the idle enable cycles draw 0.000 mW, and the power check's figure falls by 0.000 mW when the enables are held.

Events and gate enables
~~~~~~~~~~~~~~~~~~~~~~~

The eleven events that 1.3's probe counted have the same counts on the new
RTL (beat 262,144, push 774, union 6, head conversion 19, ``read_issue``,
``s1_valid``, ``s2_valid`` and table read 777, ``run_end`` 1,316, list A
access 1,090, list B access 586). The enables of the new gates were counted
in the same run. The generated file lists every gate, and the arrays are
summarized here.

=======================================  =====  ================  ==================
gates                                    count  cycles per gate   share per gate
=======================================  =====  ================  ==================
``u_labeler.g_queue[*].u_payload_gate``  32     24 to 25          9.1e-05 to 9.5e-05
``u_labeler.g_queue[*].u_state_gate``    32     30 to 33          1.1e-04 to 1.3e-04
``u_labeler.g_line_group[*].u_gate``     16     16,387 to 16,390  0.0623
``u_labeler.u_near_gate``                1      262,144           0.9960
``u_labeler.u_s1_gate``                  1      777               0.0030
``u_labeler.u_s2_gate``                  1      777               0.0030
``u_labeler.u_write_gate``               1      777               0.0030
``u_labeler.u_carry_gate``               1      6                 2.3e-05
``u_labeler.u_list_a_capture_gate``      1      1,090             0.0041
``u_labeler.u_list_b_capture_gate``      1      586               0.0022
``u_labeler.u_pending_gate``             1      1,316             0.0050
=======================================  =====  ================  ==================

The state gates add up to 979 cycles, the 774 pushes and 19 conversions plus
the 6 unions on every entry, less the 6 pushes that the unions make
themselves. The line groups add up to 262,234, every beat plus the 6 unions on
the 15 groups that the beat does not write. The clocked shares of the register
table, read from the power run's pin activity, agree with these counts.

Before and after
~~~~~~~~~~~~~~~~

Registers of the changed rows, 1.3 against the new base:

=====  ======================  =====  =====  ======  ======  =======  =======  =======  =======  =======
row    group                   flops  flops  mW      mW      change   leaf mW  leaf mW  clocked  clocked
                               1.3    new    1.3     new              1.3      new      1.3      new
=====  ======================  =====  =====  ======  ======  =======  =======  =======  =======  =======
R1     run queue op            64     64     0.307   0.000   -0.307   0.088    0.000    1.0000   1.2e-04
R2     run queue end           32     32     0.154   0.000   -0.154   0.043    0.000    1.0000   9.2e-05
R3     run queue target        256    256    1.194   0.001   -1.193   0.352    0.000    1.0000   1.2e-04
R4     run queue source        256    256    1.190   0.002   -1.188   0.341    0.000    1.0000   9.2e-05
R5     run queue blob          1376   1376   5.942   0.008   -5.935   1.810    0.000    1.0000   9.2e-05
R6.*   line buffer entries     1032   1024   5.195   0.323   -4.872   0.928    0.058    0.9960   0.0623
R6.16  line buffer neighbours         24             0.120   +0.120            0.022             0.9960
R6.17  line buffer pointer            7              0.047   +0.047            0.010             1.0000
R7     list_a_capture          44     44     0.189   0.001   -0.188   0.053    0.000    1.0000   0.0041
R8     list_b_capture          44     44     0.187   0.001   -0.187   0.054    0.000    1.0000   0.0022
R9     table_capture           2      2      0.008   0.008   0.000    0.003    0.002    1.0000   1.0000
R10    engine stage 1          63     63     0.281   0.002   -0.279   0.082    0.000    1.0000   0.0030
R11    engine stage 2          63     63     0.281   0.001   -0.279   0.080    0.000    1.0000   0.0030
R12    last_write_blob         43     43     0.182   0.001   -0.181   0.052    0.000    1.0000   0.0030
R13    carry_blob              43     43     0.194   0.000   -0.193   0.052    0.000    1.0000   2.3e-05
R14    pending_blob            43     43     0.179   0.002   -0.178   0.055    0.000    1.0000   0.0050
\      rows of C1 to C3        3359   3382   15.475  0.508   -14.967  3.987    0.091
=====  ======================  =====  =====  ======  ======  =======  =======  =======  =======  =======

R6.* is R6.0 to R6.7 in 1.3 (16 entries and 128 flops each, with
``line_behind`` in R6.7) and R6.0 to R6.15 in the new base (8 entries and 64
flops each). The groups are not comparable one by one, because the entries
now stay in place. The last line sums R1 to R8 and R10 to R14.

Memories and clock network:

===  ===============================  ======  ======  ======  ===========================  ==================
row  item                             mW 1.3  mW new  change  idle enable cycles, 1.3      idle enable cycles
===  ===============================  ======  ======  ======  ===========================  ==================
M1   background banks 0 to 3          3.832   1.386   -2.446  246,375 each                 0
M2   blob lists A and B               0.103   0.002   -0.101  262,101 and 262,605          0
M3   equivalence table                0.105   0.001   -0.105  262,414 (A), 262,292 (B)     0
M4   history                          0.043   0.000   -0.043  262,905                      0
K1   clock buffers and inverters      4.779   2.662   -2.117
K2   clock-net switching              6.645   3.392   -3.253
K3   clock gates                      0.405   0.535   +0.130
===  ===============================  ======  ======  ======  ===========================  ==================

The whole figure fell from 43.696 mW to 20.952 mW, by 22.744 mW, against
19.37 mW planned for C1 to C5.

What held and what missed
~~~~~~~~~~~~~~~~~~~~~~~~~

Each planned register saving was net of its new gates, and the planned leaf
savings are C5. The measured figures below are taken the same way: the fall of
the rows' registers less the power of the gates that the change added, and the
fall of the rows' leaf shares.

======  ==================  ===================  ==============  ===============
change  planned, registers  measured, registers  planned leaves  measured leaves
======  ==================  ===================  ==============  ===============
C1      8.665               8.665                2.632           2.632
C2      4.855               4.704                0.870           0.839
C3      1.478               1.474                0.426           0.426
C4      0.446 (memories)    2.694 (memories)
total   15.444              17.537               3.928           3.897
======  ==================  ===================  ==============  ===============

C1 held exactly. The 1,984 queue flops fell by 8.777 mW, and the 64 new gates
draw 0.112 mW (1.76 uW each, against the 1.91 uW of the plan). An entry's
payload is clocked in 9.2e-05 of the cycles and its op and target in 1.2e-04,
as planned.

C2 missed by 0.15 mW of registers and 0.03 mW of leaves. The entries fell as
planned (4.872 mW, clocked in 6.2% of the cycles), but the plan counted the
entries alone. The neighbour registers (24 flops) are clocked on every beat,
and the pointer (7 flops) on the free clock, which adds 0.167 mW of registers
and 0.031 mW of leaves. The 16 group gates and the neighbours' gate draw about
what the 8 gates of 1.3 drew.

C3 held. The plan counted six gates, and the RTL has seven, because
``carry_blob`` has a gate of its own.

C4 removed every idle enable cycle. The memories' figure fell by 2.694 mW,
the product-of-duties reading of 1.3 (2.693 mW), where the plan took the
0.446 mW that the idle cycles draw when counted cycle by cycle. The difference
lies in the power check, not in the macros. The check weighs each enable state
of a clock pin by the product of the pins' duties, as though the pins were
independent. In 1.3 the write enable stood high in 97% of the cycles, so the
product came near the real energy of the accesses. Now the read and write
enables are high only together with the memory enable, and the product (0.064
times 0.033 for a bank's writes) counts about one access in sixteen. Counted
cycle by cycle from the same macro views with the probe's accesses, the eight
memories' clock pins draw 2.294 mW, against 0.156 mW in the power check. The
figure therefore understates the memories by about 2.14 mW, and a
cycle-by-cycle reading of the new base would give about 23.1 mW, still far
under the 39.3 mW goal, which the power check measures.

The leaf buffers (C5) held. The leaves of the changed rows fell by 3.897 mW
against 3.928 mW. The clock network as a whole (K1 to K3) fell by 5.239 mW,
because the plan counted only the last stage of the tree. The stages above
the leaves fell by 1.361 mW, of which 0.549 mW was in the subtrees behind the
line buffer's gates, which opened on every beat in 1.3, and 0.823 mW in the
free-running tree, which now reaches 1,730 flops instead of 4,045, while the
other subtrees rose by 0.011 mW. The other leaves fell by 0.105 mW. The tree has 1,041 more buffers and inverters (4,733
against 3,692), as many as stand behind the run queue's 64 gates, where they
switch only on pushes and unions (0.001 mW together).

Not in the plan, the labeler's combinational logic rose by 0.127 mW (K9),
for the pointer's write decode, the 128-entry multiplexer in front of
``line_above_right``, whose select moves on every beat, and the gate enables.
The other units' logic fell by 0.014 mW, and the registers outside the
changed rows rose by 0.043 mW, within the spread of layouts. The spare flops
(R17) are 60 instead of 57, since the spare plan was placed on the new
netlist. These and the rows above add up to the 22.744 mW.

The sizing figures of C6 are now 1.410 mW of combinational cells, 0.146 mW of
them above the smallest drive, and 0.016 mW of leakage, so resizing would save
at most 0.081 mW, still under 0.1 mW.

Not checked
~~~~~~~~~~~

The figures rest on one layout without the four loop spares, and layouts of
one netlist have spread by 0.8 mW. The split of the clock tree into leaves and
the stages above them, by subtree, and the counts of tree cells were read
from this run's netlist and per-instance power with the generator's own clock
trace, in a separate reading that ``make power-breakdown`` does not repeat.
The 1.3 figures of that split were read the same way from 1.3's run. The
cycle-by-cycle memory figure was also computed outside the generator, from
this run's macro views and the probe's counts. The figure counts no glitches.
