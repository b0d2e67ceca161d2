Closure of the 133.3 MHz grade
==============================

The grade ``ptk_133`` runs ``clk_core`` at 7.5 ns with the released block's
RTL, outline, pins and port budgets. The settings that differ from the
released grade stand in ``flow/levels/ptk_133.tcl``. This record builds the
grade once for each of them, adding one at a time, and times each layout as
sign-off does.

Each variant was built from commit ``28de861`` of main in a clean build folder
(``make LEVEL=ptk_133 BUILD=build/NAME gds``, synthesis to GDS, eight
threads), with ``flow/levels/ptk_133.tcl`` cut as the table below gives. Each
layout was timed by ``signoff run signoff/ptk_133.toml --only slack,clocks -j 6``
and the revisions by ``signoff run signoff/ptk_133_eco.toml --only
slack,clocks,frozen,goals -j 6``, with the variant's files in ``build/ptk_133``
and ``build/eco_133``. The path classes come from ``make LEVEL=ptk_133
path-classes`` on each of those runs, setup at the slow corner and hold at the
fast one.

.. list-table::
   :header-rows: 1

   * - variant
     - ``flow/levels/ptk_133.tcl``
   * - v0
     - cut to its first line, a comment, so that the grade differs only in its period
   * - v1
     - cut after ``cell_liberty_dir``
   * - v2
     - cut after ``estimate_signoff_wires``
   * - v3
     - cut after ``planned_trees``
   * - v4
     - cut after ``setup_margin`` 0.15
   * - v5
     - as committed, with ``memory_clock_advance`` 0.15 (the grade's base layout)
   * - e0
     - revision on v5, as committed but with ``eco_place_rule`` mean and no ``eco_isolate_slack``
   * - e1
     - revision on v5, as committed but with no ``eco_isolate_slack``
   * - e2
     - revision on v5, as committed (``eco_place_rule`` median, ``eco_isolate_slack`` 0.3)

Cause
-----

Release 1.1 (``e863eea``), timed on its own sign-off run's layout and
parasitics with the grade's constraints, misses four path classes at 7.5 ns.
These are the memory reads into ``captured_word`` and ``read_capture``
(-0.059 and -0.029 ns), the A3 matrix (-0.233 ns) and the labeler's
``read_select_2`` into the tracker's ``pre`` registers (-0.167 ns). That layout
was synthesized, placed and repaired for 8.5 ns, and each setup class has
1.000 ns less at 7.5 ns.

The memory reads cannot be repaired by sizing. The macro's clock-to-output is
about 6.80 ns at the slow corner, the capture register's setup 0.31 to 0.33 ns
and the uncertainty 0.25 ns, which leaves about 0.1 ns at 7.5 ns. The tree
balances each macro's clock pin with the registers, but at the slow corner,
with the launch clock taken late and the capture clock early, the clock pins
of the four banks and the history buffer arrive 0.08 to 0.19 ns after their
capture registers' (v0 and v4). The read slack therefore follows the macro's
clock arrival.

Fix
---

The grade rebuilt at its period alone (v0) closes all classes at sign-off, the
memory reads at +0.010 ns (bank 3) and +0.059 ns. The other settings were then
added one at a time.

.. list-table::
   :header-rows: 1

   * - variant
     - setup (ns)
     - hold (ns)
     - ``slack`` check
     - loop, routed flow (ns)
     - cell area (um2)
   * - v0
     - +0.010
     - +0.064
     - pass
     - +0.214
     - 2,010,726
   * - v1
     - +0.092
     - +0.060
     - pass
     - +0.285
     - 1,999,183
   * - v2
     - +0.053
     - -0.005
     - fail, hold into bank 0
     - +0.313
     - 2,044,519
   * - v3
     - +0.006
     - +0.008
     - pass
     - +0.129
     - 2,059,040
   * - v4
     - -0.057
     - +0.059
     - fail, history read
     - +0.221
     - 2,035,406
   * - v5
     - +0.072
     - +0.037
     - pass
     - +0.246
     - 2,029,933

Setup and hold are sign-off's figures (``func``, slow and fast corner). The
``clocks`` check passed on every variant. The loop column is the flow's own
estimate after detailed routing, from the line ``loop: route`` of
``route.log``. Area and the router's result (no violation on any variant) come
from the same log.

The flow's loop lines give the association loop's slack against half the
period at each stage, in ns:

=========== ====== ====== ====== ====== ====== ======
stage       v0     v1     v2     v3     v4     v5
=========== ====== ====== ====== ====== ====== ======
place       +0.268 +0.416 +0.205 +0.170 +0.281 +0.281
cts         +0.214 +0.223 +0.049 +0.127 +0.141 +0.141
cts_repair  +0.283 +0.261 +0.152 +0.034 +0.170 +0.351
groute      +0.109 +0.208 +0.154 +0.076 +0.209 +0.223
route       +0.214 +0.285 +0.313 +0.129 +0.221 +0.246
=========== ====== ====== ====== ====== ====== ======

Those of v5 read::

   loop: place, worst claimed/valid path arrives at 2.831 ns, required 3.112 ns, slack 0.281 ns against the 3.750 ns bound
   loop: cts, worst claimed/valid path arrives at 5.006 ns, required 5.148 ns, slack 0.141 ns against the 3.750 ns bound
   loop: cts_repair, worst claimed/valid path arrives at 4.901 ns, required 5.251 ns, slack 0.351 ns against the 3.750 ns bound
   loop: groute, worst claimed/valid path arrives at 5.151 ns, required 5.374 ns, slack 0.223 ns against the 3.750 ns bound
   loop: route, worst claimed/valid path arrives at 4.789 ns, required 5.035 ns, slack 0.246 ns against the 3.750 ns bound

The worst slack of the single builds does not rise with each setting. Two of
them gained clearly more than the spread of about 0.1 ns that any change ahead
of repair gives (``runs/planned_trees.rst``):

- The planned trees (v3) took the core reset release from +1.296 to +3.883 ns.
- The memory clock advance (v5) took the memory reads from +0.029 and
  -0.057 ns to +0.154 and +0.133 ns. The paths into the memories paid for it,
  from +0.839 to +0.276 ns.

The Liberty revision, the wire estimates and the setup margin each moved the
worst setup or hold slack by less than 0.1 ns in either direction. v4 and v5
share the same placement (``place.def`` equal byte for byte), so the change
from v4 to v5 is the clock advance and the repair after it. v2 missed hold by 5 ps from
``g_bank[0].held_mask[1]`` to the bank's ``A_BM[15]``, and v3 met it with
+0.008 ns at the same class, with no setting aimed at hold between them.

Path classes, worst slack in ns. The first two columns are release 1.1's
layout with the released constraints at 8.5 ns and with the grade's at 7.5 ns.

==================== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
class                r1.1   r1.1   v0     v1     v2     v3     v4     v5     e0     e1     e2
                     8.5 ns 7.5 ns
==================== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
bank_read            +0.941 -0.059 +0.010 +0.092 +0.067 +0.095 +0.029 +0.154 +0.154 +0.153 +0.153
history_read         +0.971 -0.029 +0.059 +0.177 +0.053 +0.076 -0.057 +0.133 +0.134 +0.135 +0.135
a3_matrix            +0.767 -0.233 +0.644 +0.571 +0.599 +0.403 +0.956 +0.697 +0.680 +0.691 +0.694
labeler_to_tracker   +0.833 -0.167 +0.320 +0.176 +0.537 +0.335 +0.532 +0.583 +0.440 +0.324 +0.575
association_loop     +0.724 +0.224 +0.088 +0.168 +0.178 +0.006 +0.108 +0.072 -0.458 +0.072 +0.072
memory_inputs        +1.478 +0.478 +0.763 +1.159 +0.762 +0.315 +0.839 +0.276 +0.276 +0.275 +0.275
core_reset_release   +2.158 +1.158 +1.645 +1.636 +1.296 +3.883 +3.834 +3.811 +3.811 +3.803 +3.805
pixel_inputs         +1.395 +0.395 +0.407 +0.463 +0.780 +0.048 +0.529 +0.471 +0.471 +0.470 +0.470
pixel_ready          +1.861 +0.861 +0.805 +0.833 +0.715 +0.749 +0.853 +0.844 +0.844 +0.844 +0.844
track_ready          +1.573 +0.573 +0.920 +0.959 +0.937 +0.248 +1.067 +0.970 +0.970 +0.970 +0.970
track_outputs        +3.617 +2.617 +2.647 +2.649 +2.601 +2.668 +2.622 +2.596 +2.596 +2.596 +2.596
all_setup            +0.724 -0.233 +0.010 +0.092 +0.053 +0.006 -0.057 +0.072 -0.458 -0.144 +0.046
memory_inputs_hold   +0.060 +0.060 +0.067 +0.060 -0.005 +0.008 +0.059 +0.037 +0.037 +0.037 +0.037
memory_outputs_hold  +1.788 +1.788 +1.797 +1.772 +1.759 +1.778 +1.782 +1.736 +1.736 +1.736 +1.736
all_hold             +0.060 +0.060 +0.064 +0.060 -0.005 +0.008 +0.059 +0.037 +0.037 +0.037 +0.037
==================== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

The loop class is bound to half the period (3.75 ns), and the other setup
classes to the full period.

Memory reads
------------

With ``memory_clock_advance`` 0.15, the clock-tree stage moves each macro clock
pin up its branch to the tree net whose arrival lies nearest 0.15 ns ahead of
its own. From the clock-tree log of v5::

   cts: u_background.g_bank\[0\].u_bank.u_macro/A_CLK from clknet_leaf_202_clk_core (2.164 ns) to clknet_9_24__f_clk_core (1.977 ns), target 2.014 ns
   cts: u_background.g_bank\[1\].u_bank.u_macro/A_CLK from clknet_leaf_453_clk_core (2.148 ns) to clknet_9_63__f_clk_core (1.995 ns), target 1.998 ns
   cts: u_background.g_bank\[2\].u_bank.u_macro/A_CLK from clknet_leaf_99_clk_core (2.166 ns) to clknet_9_8__f_clk_core (1.994 ns), target 2.016 ns
   cts: u_background.g_bank\[3\].u_bank.u_macro/A_CLK from clknet_leaf_134_clk_core (2.197 ns) to clknet_9_13__f_clk_core (2.022 ns), target 2.047 ns
   cts: u_history.u_memory.u_macro/A_CLK from clknet_leaf_288_clk_core (2.151 ns) to clknet_9_37__f_clk_core (2.003 ns), target 2.001 ns
   cts: u_labeler.u_list_a.u_macro/A_CLK from clknet_leaf_189_clk_core (2.199 ns) to clknet_9_22__f_clk_core (2.026 ns), target 2.049 ns
   cts: u_labeler.u_list_b.u_macro/A_CLK from clknet_leaf_190_clk_core (2.234 ns) to clknet_9_22__f_clk_core (2.053 ns), target 2.084 ns
   cts: u_labeler.u_table.u_macro/A_CLK from clknet_leaf_393_clk_core (2.159 ns) to clknet_9_53__f_clk_core (2.003 ns), target 2.009 ns
   cts: u_labeler.u_table.u_macro/B_CLK from clknet_leaf_392_clk_core (2.180 ns) to clknet_9_53__f_clk_core (2.016 ns), target 2.030 ns

The leaf buffer left behind by each move was removed. The moves are 0.15 to
0.19 ns in the flow's estimate, and at sign-off the pins arrive 0.10 to
0.13 ns earlier than in v4. The history read
before (v4) and after (v5) the advance, at the slow corner::

   v4   0.000    2.000 ^ u_history.u_memory.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
        6.765    8.765 ^ u_history.u_memory.u_macro/A_DOUT[11] (RM_IHPSG13_1P_512x32_c2_bm_bist)
        0.006    9.312 ^ u_history.read_capture[11]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
       -0.250    9.062   clock uncertainty
        0.073    9.135   clock reconvergence pessimism
       -0.312    8.823   library setup time
                -0.057   slack (VIOLATED)

   v5   0.004    1.881 ^ u_history.u_memory.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
        6.794    8.675 ^ u_history.u_memory.u_macro/A_DOUT[11] (RM_IHPSG13_1P_512x32_c2_bm_bist)
        0.005    9.312 ^ u_history.read_capture[11]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
       -0.250    9.062   clock uncertainty
        0.075    9.137   clock reconvergence pessimism
       -0.326    8.811   library setup time
                 0.133   slack (MET)

Bank 0 reads the same way, from +0.053 ns with the macro clock at 1.958 ns to
+0.186 ns at 1.834 ns, while its ``captured_word`` registers stay at 1.825 and
1.833 ns.

The table below gives, for each memory at the slow corner, the arrival at the
macro clock pin, the worst read from the macro to its capture registers and
the worst path into the macro's address, data, mask and enable pins, all in
ns.

================ ====== ====== ====== ====== ====== ====== ====== ====== ======
memory           clock  clock  clock  read   read   read   inputs inputs inputs
                 v0     v4     v5     v0     v4     v5     v0     v4     v5
================ ====== ====== ====== ====== ====== ====== ====== ====== ======
``g_bank[0]``    1.914  1.958  1.834  +0.037 +0.053 +0.186 +1.225 +1.509 +1.182
``g_bank[1]``    1.915  1.988  1.871  +0.095 +0.029 +0.154 +1.579 +2.150 +2.356
``g_bank[2]``    1.911  1.972  1.854  +0.065 +0.074 +0.197 +1.162 +2.012 +1.676
``g_bank[3]``    1.954  1.966  1.857  +0.010 +0.130 +0.219 +1.854 +2.603 +2.547
``u_history``    1.953  2.000  1.881  +0.059 -0.057 +0.133 +2.645 +2.645 +3.112
``u_list_a``     1.991  2.022  1.895  +0.583 +0.565 +0.625 +0.937 +0.867 +0.302
``u_list_b``     1.980  2.012  1.895  +0.451 +0.377 +0.691 +0.763 +0.839 +0.276
``u_table``      1.929  1.980  1.876  +0.793 +0.751 +1.009 +0.954 +1.317 +0.503
================ ====== ====== ====== ====== ====== ====== ====== ====== ======

Hold at the fast corner into and out of each memory, in ns:

================ ====== ====== ====== ====== ====== ======
memory           into   into   into   out of out of out of
                 v0     v4     v5     v0     v4     v5
================ ====== ====== ====== ====== ====== ======
``g_bank[0]``    +0.067 +0.060 +0.066 +2.208 +2.186 +2.145
``g_bank[1]``    +0.096 +0.098 +0.037 +2.140 +2.142 +2.105
``g_bank[2]``    +0.128 +0.075 +0.064 +2.204 +2.185 +2.138
``g_bank[3]``    +0.148 +0.094 +0.065 +2.199 +2.188 +2.164
``u_history``    +0.106 +0.070 +0.053 +2.182 +2.171 +2.129
``u_list_a``     +0.104 +0.101 +0.095 +1.808 +1.783 +1.736
``u_list_b``     +0.128 +0.106 +0.095 +1.797 +1.782 +1.737
``u_table``      +0.082 +0.059 +0.064 +1.854 +1.887 +1.859
================ ====== ====== ====== ====== ====== ======

The advance costs hold into the macros up to 0.06 ns (bank 1, from +0.098 to
+0.037 ns through ``held_address[8]`` to ``A_ADDR[8]``), and the worst hold of
v5 is that path. Hold out of the macros keeps more than 1.7 ns.

Revision
--------

The wall-margin revision was patched into v5's routed layout three times. The
patch adds the same 144 cells (five flops) and removes 20 each time. With the
patch script's mean placement (e0) the loop fails at sign-off by 0.458 ns from
``claimed[21]`` to ``valid[8]``. That path passes through the new gate
``eco_cell_6``, which the mean places about 200 um west of its place in e1,
and the gate and its driver take 1.17 ns. Placing the new cells at the median
of their nets (e1) keeps the loop at v5's +0.072 ns. The new loads on base nets
then leave the path from ``list_a_capture[0]`` to ``pre[11]`` 0.144 ns short.
It runs through ``remap40793``, whose output ``net35104`` also drives two new
cells, and that stage takes 0.738 ns. A buffer in front of the new loads on
each base net under 0.3 ns (e2) isolates that net and six others, and the
stage takes 0.540 ns, which brings the path to +0.046 ns. The revision's log
reads::

   eco: _001948_ (slack 0.208 ns) feeds 1 new loads through eco_isolate042943
   eco: _001958_ (slack 0.075 ns) feeds 2 new loads through eco_isolate142944
   eco: _001984_ (slack 0.184 ns) feeds 2 new loads through eco_isolate242945
   eco: net23414 (slack 0.050 ns) feeds 2 new loads through eco_isolate342946
   eco: net24282 (slack -0.436 ns) feeds 2 new loads through eco_isolate442947
   eco: net34419 (slack -0.042 ns) feeds 2 new loads through eco_isolate542948
   eco: net35104 (slack -0.741 ns) feeds 2 new loads through eco_isolate642949
   eco: 7 base nets isolated from the new loads

.. list-table::
   :header-rows: 1

   * - revision
     - setup (ns)
     - hold (ns)
     - ``slack`` check
     - ``eco_cells_touched``
     - loop, placed and routed flow (ns)
   * - e0
     - -0.458
     - +0.037
     - fail, loop
     - 147 (144 added, 3 moved)
     - -0.751, -0.317
   * - e1
     - -0.144
     - +0.037
     - fail, ``list_a_capture[0]`` to ``pre[11]``
     - 147 (144 added, 3 moved)
     - +0.247, +0.246
   * - e2
     - +0.046
     - +0.037
     - pass
     - 154 (151 added, 3 moved)
     - +0.247, +0.246

The ``frozen`` and ``clocks`` checks passed on all three. The path from
``list_a_capture`` is no member of the ``labeler_to_tracker`` class, which
starts at ``read_select_2``, and shows only in ``all_setup``.

Checks and what was not run
---------------------------

v5 was built a second time in another folder. Its synthesized netlist and
placed, clock-tree and routed DEF were equal byte for byte to the first
build's, and the GDS differed only in its time stamps. No other variant was
repeated. The cause of v2's hold miss was not looked into further.

In the revisions' runs the ``goals`` check passed ``eco_cells_touched`` and
ended in error on ``bench_frame_cycles``, ``bench_record_latency`` and
``die_area_um2``, figures that only checks left out of these runs measure.
Only the ``slack``, ``clocks``, ``frozen`` and ``goals`` checks were run.
Electrical rules, routing, antennas, the power grid, IR drop, DRC, LVS,
equivalence, the bench, the layout checks and the scan shift were not run on
any variant here.

The per-memory figures and report lines were taken from each sign-off run's
layout, parasitics and the grade's ``func`` constraints, as ``make
path-classes`` reads them, by a script that is not kept in the project. They
agree with the path classes wherever both report the same path.

The layouts ran on eight threads, sign-off on six jobs, and the path classes on
one thread each. At most two of these ran at a time.

Final layout
------------

After these variants the grade took the released level's signal pins
(``pin_placement``, commit ea178a1), since ``flow/pins.tcl`` orders pins by
the netlist's connections and had moved 148 of 191 of them along their edges
(``runs/handoff.rst``). With the pins fixed, the placement differs from v5's.
The sixth whole ``make signoff`` (commit 737f744, ``runs/signoff.rst``) built
this layout, byte for byte equal to a build of the same settings in the
working folder, and ``make LEVEL=ptk_133 path-classes`` on its sign-off run
gives:

.. list-table::
   :header-rows: 1

   * - class
     - worst slack (ns)
     - worst path
   * - bank read
     - +0.160
     - bank 1's ``A_DOUT[9]`` to ``captured_word[9]``
   * - history read
     - +0.212
     - ``A_DOUT[21]`` to ``read_capture[21]``
   * - A3 matrix
     - +0.914
     - ``distance[5][6]`` to ``load_slot[15]``
   * - labeler to tracker
     - +0.716
     - ``read_select_2`` to ``pre[16]``
   * - association loop (3.75 ns)
     - +0.235
     - ``claimed[5]`` to ``claimed[19]``
   * - memory inputs
     - +0.958
     - ``queue_head[2]`` to blob list B's ``A_MEN``
   * - core reset release
     - +4.003
     - ``u_reset_core.stage2`` to ``held_word[2]`` (recovery)
   * - pixel inputs
     - +0.431
     - ``s_axis_tlast`` to ``capture_last``
   * - ``s_axis_tready``
     - +0.887
     - its register to the pin
   * - ``m_axis_tready``
     - +1.162
     - the pin to ``skid_data[43]``
   * - track outputs
     - +2.572
     - ``m_axis_tdata[4]``
   * - hold into the memories, fast corner
     - +0.026
     - ``record_buffer[55]`` to the history's ``A_DIN[23]``
   * - hold out of the memories, fast corner
     - +1.720
     - blob list A's ``A_DOUT[0]`` to ``list_a_capture[0]``
