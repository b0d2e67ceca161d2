Design review
=============

The plan was reviewed against the requirements before design work started. Each
finding below was checked against the plan and the plan was changed as the fix
column says. A second review of the plan added the cases S1 to S5, and a review
of the 133.3 MHz grade's plan the cases G1 to G5, and a review of the plan for
spare cells and a metal-only revision the cases M1 to M5, and a review of the
plan for power recovery the cases P1 to P5, and a review of the plan for the
compact derivative the cases C1 to C4. Every row
names the testbench run (``+test=NAME`` in ``design.json``), the check or the
flow run that covers it, and says what none of them shows. The status of each
run is in :doc:`verification` and in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Frames arrive back to back, and the right wall and the offset of frame k
       are final only a few cycles after its last pixel, while the first word
       of frame k+1 must be prefetched before that. Either the port stalls for
       about five cycles a frame or frame k+1 is mapped with frame k-1's offset.
     - high
     - An eight-stage pixel delay between capture and the background's
       addressing. The offset register switches on the delayed start of frame,
       and the cycle budget grows by eight cycles.
     - ``registration`` (walls and meniscus move between back-to-back frames,
       records against the model); ``workload`` (frame_cycles = 16,384)
   * - R2
     - Labels joined in a chain within one row leave a run that reads an
       absorbed label, so its pixels land in a folded entry and a 27-pixel blob
       reports 25 pixels. One run that joins three bars fails the same way.
     - high
     - On every union the absorbed label is replaced by the survivor in the line
       buffer, the run registers and the run queue in the same cycle, so every
       label read back is a current root.
     - ``labels`` (the 27-pixel blob and the three bars, boxes and areas against
       the model)
   * - R3
     - With position = measurement and distances measured from it, velocity
       never entered the gate or the choice. Two crossing particles swap tracks
       and open a false track.
     - high
     - Each slot keeps a predicted position, and A2 measures from it.
     - ``crossing`` (crossing particles against the model); ``workload``
   * - R4
     - A low-word read, then a sweep that overwrites the record, then the
       high-word read returns a torn record.
     - medium
     - A low-word read keeps the record's high word, which the high-word read
       returns.
     - ``history`` (a low-word read, then the sweep's write of that record,
       seen on ``m_axis``, then the high-word read, which must return the
       kept old word)
   * - R5
     - A history read waits behind a sweep, the fabric resets and writes in its
       first cycle, and the old acknowledge completes the new write, which is
       lost but answered OKAY.
     - high
     - The core drops an unacknowledged request when the synchronised request
       falls. The fabric raises a new request only after it has seen the
       acknowledge low since its own reset. The bridge's fabric side leaves
       reset with ``rst_fabric_n`` itself, which the fabric releases
       synchronously, so a write in the first cycle is taken. Each reset is
       held for at least three cycles of the slower clock.
     - ``fabric_reset``: a history read started during a sweep is pending
       when the fabric reset falls, and a write presented for the first
       rising edge of ``clk_fabric`` after the release must end OKAY and take
       effect, or end with ERROR and leave the register unchanged (the run
       then writes it again). That
       the read then waits behind the sweep in the core is not seen at the
       ports. A copy of the testbench that printed the bridge's and the
       history's signals (not kept) showed the read reach the core after the
       reset fell, wait one cycle behind a sweep write and be dropped, at
       commit 008f278.
   * - R6
     - A core reset shorter than a fabric period during a pending transfer is
       never seen by the fabric, and ``ahb_hreadyout`` stays low for good.
     - high
     - The fabric's core-in-reset flag is set asynchronously and released
       through ``clk_fabric`` stages. A pending or new transfer then ends with
       ERROR.
     - ``core_reset``, with core resets of about 17 and of three
       ``clk_fabric`` cycles during a pending read. The interface requires
       three cycles, so a reset shorter than a fabric period is never
       applied.
   * - R7
     - Eight chains of at most 900 flops cannot hold the core flops once slots
       are added and the ECO's flops join.
     - medium
     - Eight core chains within one flop of each other and of at most 1,350
       flops, the limit set once ``NUM_SLOTS`` was fixed; the revision's flops
       go to the shortest chains.
     - the floorplan and scan check of the placed and routed base and of the
       routed revision (``make check-floorplan``, ``check-layout``,
       ``eco-check-layout``), and the scan shift of both routed netlists
   * - R8
     - The rule for registers next to the pins named the track port and missed
       the pixel port, which has about 3 ns inside the block.
     - low
     - The pixel port's inputs and ready come straight from registers beside
       the west pins. ``m_axis_tready`` drives only the output buffer's enables.
     - the sign-off's ``slack`` check of the routed layout against the port
       budgets of ``signoff/ptk.limits.toml`` (``runs/signoff_verdicts.txt``).
       ``runs/`` records no figures of the pixel port's paths themselves.
   * - R9
     - The ECO adds five flops, and a frozen tree whose leaves already drive 8
       sinks cannot take them under the fanout limit of 8.
     - low
     - Before clock tree synthesis the leaves under the control register's gate
       and one leaf among the A2 registers are capped at six sinks.
     - the clock-tree stage's report of the capped leaves (``runs/routed.rst``);
       the revision's ``frozen`` (clock tree) and ``electrical`` checks, which
       pass with its five flops on existing leaves (``runs/eco.rst``)
   * - S1
     - A track that misses one frame keeps its old position while the
       prediction advances. When the particle is found where predicted, the
       velocity doubles and the track is lost again.
     - high
     - On a miss the position moves to the old prediction before the prediction
       advances, so the velocity is kept.
     - ``crossing`` (constant-speed particles missed for one and for two frames)
   * - S2
     - Rows that the learning frames did not reach keep the previous vial's
       levels, and later show as a false blob for many frames.
     - high
     - The banks are cleared at enable and level 0 means not learned. Such a
       pixel loads max(p, 1) and flags nothing. Learned levels never fall below 1.
     - ``registration`` (dr = +3 while learning, then 0)
   * - S3
     - The core-in-reset flag is set asynchronously and reaches the bridge's
       registers near their sampling edge, so some see it and some don't.
     - high
     - Two further ``clk_fabric`` flops without the asynchronous set follow the
       flag's release stages, and the bridge reads only the last one.
     - crossing check of the sign-off run. ``core_reset`` lowers the reset at
       two points of a fabric cycle, but a simulation without delays cannot
       make the registers disagree, so no run shows this case.
   * - S4
     - The history's two reads of one record are split by a sweep that rewrites
       the record in between, so the low and high words come from different
       records.
     - medium
     - The history port is arbitrated per record. The two reads, or the two
       sweep writes, are one indivisible access.
     - ``history``: a record of a sweep held by ``m_axis_tready`` is released
       to the history at every ``clk_core`` cycle from two before the first
       read's address phase to two after the pair is answered, in both word
       orders, and each pair is judged at the ports. Read low word first,
       every pair is one record.
       Read high word first, a sweep between the two reads gives the old high
       word with the new low word, as :doc:`interface` allows, so the fix
       holds for the low-word-first order only.
   * - S5
     - An aborted frame loads an offset from partial profiles, and the next
       frame is mapped wrongly.
     - high
     - Only a complete frame loads a new offset. After an abort the previous
       offset is kept and the profiles are cleared at the next start of frame.
     - ``malformed`` (abort before the meniscus row, then a normal frame)
   * - G1
     - The Liberty switch and the planned reset and scan-enable trees edit flow
       files that every level shares. The released level then rebuilds with
       other repairs, its routed DEF moves, ``make release`` no longer
       reproduces +0.724 and +0.060 ns, and the revision starts from another
       base.
     - high
     - The grade's choices are settings of its level (``flow/levels/ptk_133.tcl``,
       ``constraints/period_ptk_133.sdc``). The released level keeps its
       settings, and a level's stamps leave out the other level's files.
     - ``make gds eco-gds`` at commit ac0f1cb rebuilt ``synth.v``, every DEF
       and ``route.v`` of ``ptk`` and ``ptk_eco`` byte-identical to release
       1.1's. The sixth whole ``make signoff`` (``runs/signoff.rst``) recorded
       the released levels' rows of ``runs/signoff.csv`` unchanged, and
       ``make release`` compared all four levels with them (``record``,
       ``runs/release.rst``).
   * - G2
     - 8.5 ns stands written in the clock constraints, in four crossing bounds
       whose reason is one core period, in the loop bound and in the scan
       ports' budget, so placement would see the A3 matrix at +0.77 ns where
       sign-off sees -0.23 ns, and each written reason would be false at
       7.5 ns.
     - medium
     - One period setting per level (``constraints/period_LEVEL.sdc``). The
       clock, the four crossing bounds, the loop bound and the scan ports'
       budget derive from it, and synthesis, placement and the clock tree read
       it through the level's constraints. The crossing reasons are restated
       for 7.5 ns in :doc:`clocking`.
     - the ``sdc``, ``exceptions`` and ``slack`` checks of ``ptk_133`` in the
       sixth whole run; the grade's hand-off ``ptk.sdc`` holds 7.5 ns wherever
       the released one holds 8.5 ns and 3.75 ns wherever it holds 4.25 ns,
       and ``scripts/handoff_sdc.py`` fails on a variable or an expression
       that it cannot write as a number (``runs/handoff.rst``). The flow's
       loop lines report the 3.750 ns bound at every stage.
   * - G3
     - The clock-tree check holds register arrivals within 0.20 ns. Delaying
       an A3 capture register breaks it, and advancing the distance registers
       breaks their own input from ``read_select_2``.
     - medium
     - Placement and sizing first. A group clocked apart on purpose is named
       with its own bound, and port registers stay within the port skew limit.
     - no register is skewed on purpose: with the period alone the A3 matrix
       and ``read_select_2`` to ``pre`` closed at +0.644 and +0.320 ns
       (``runs/grade_closure.rst``). The memories, clocked ahead on purpose,
       are held by ``memory_clock_lead_clk_core`` of ``make check-layout`` to
       0 to 0.35 ns ahead of the registers' mean (0.101 to 0.207 ns in the
       sixth run), a check seen to fail with three delay cells before the
       history memory. The registers spread over 0.156 ns, and sign-off's
       ``clocks`` check of port registers passes.
   * - G4
     - Scaling the port budgets with the period takes time from the
       neighbours, whose memory read, defect correction and decision logic do
       not get faster, and the chip would see different budgets for either
       grade in the same place.
     - medium
     - The pixel port keeps 5.5 ns and the track port 3.8 ns.
     - the ``slack`` check of ``ptk_133`` against the budgets of
       ``signoff/ptk_133.limits.toml`` in the sixth whole run: worst pixel
       input +0.431 ns (``s_axis_tlast``), ``s_axis_tready`` +0.887 ns,
       ``m_axis_tready`` +1.162 ns and the track outputs +2.572 ns
       (``make LEVEL=ptk_133 path-classes``).
   * - G5
     - "+0.12 ns with no skew" on the memory read ignores the derate on the
       separate branches of the macro's and the register's clocks, so a tree
       balanced for equal nominal arrival leaves the reads at about zero.
     - low
     - Each memory's clock pin moves about 0.15 ns nominal up its branch,
       paid from the paths into the memory, and hold into and out of every
       memory is checked at the fast corner after it (:doc:`floorplan`).
     - path classes before and after the advance (``runs/grade_closure.rst``,
       variants v4 and v5: history read -0.057 to +0.133 ns, bank read +0.029
       to +0.154 ns, paths into the memories +0.839 to +0.276 ns); in the
       sixth whole run the reads keep +0.160 and +0.212 ns, the paths into the
       memories +0.958 ns, and fast-corner hold into and out of the memories
       +0.026 and +1.720 ns, which sign-off's ``slack`` check judges with
       every other hold path.
   * - M1
     - The chip may carry ``ptk_133`` for the faster head, which gets no
       spares, so a rule accepted after masks needs new base layers there.
       Spares on a grid would not close the grade's loop either, and the
       loop pays about 2.9 ps for every micrometre that its gate stands from
       the new-track condition's driver.
     - high
     - Only ``ptk`` carries spares, and the integration page says that a
       chip that may take the rule after its masks carries ``ptk`` in both
       places. Four loop spares (NAND2B and NOR2B beside each of the two loop
       nets' drivers) stand 1.4 um from those drivers as first placed.
     - :doc:`integration` (Spare cells and a revision by metal masks);
       ``make spare-count`` (4 loop spares); the revision's loop in ``make
       path-classes`` on its sign-off run, +0.818 ns against the 4.25 ns
       bound, and sign-off's ``slack`` check of ``ptk_eco`` (setup
       +0.798 ns), both in the whole run of 5bc835b
       (``runs/signoff.rst``). The grade's own revision is not changed and
       not covered here.
   * - M2
     - With an even mix of 870 spares the tracker region keeps 1 to 5 NAND2
       after the patch against a reserve of half, and the comparison's 12
       levels hop between groups at about 0.38 ns a hop.
     - medium
     - Up to 1,300 spares (1,221 placed, 2.83% of the logic cells); tracker
       groups of the patch's mapped types, doubled over the region; lighter
       groups elsewhere; a tap cluster of the comparison's types beside the
       A2 registers; a trial assignment on the placed base.
     - ``make spare-trial`` on the base (loop +0.902 ns, comparison
       +3.173 ns estimated; spares left by type overall and in the region);
       ``make eco-spare-check`` on the revision (every type at least half
       free, the least being MUX2 in the region, 31 of 36, and NAND2 overall,
       115 of 143); sign-off ``slack`` of ``ptk_eco``, setup +0.798 ns,
       in the whole run of 5bc835b. The grid-only assignments that the tap
       cluster replaced are described in :doc:`floorplan` (Spare cells).
   * - M3
     - All five revision flops are gated in the RTL, so every clock pin would
       move onto a gated leaf, where a full leaf breaks the fanout limit and
       no tree cell may be added.
     - medium
     - Spare flops stay on their own ungated ``clk_core`` leaves, take the
       core reset in the base, and take their registers' enables through
       spare MUX2s; no clock pin moves.
     - sign-off of ``ptk_eco`` in the whole run of 5bc835b: ``frozen``
       (base layers, pins, pin order, outline and clock tree, no exception),
       ``equiv``, ``electrical`` and hold at the fast corner (+0.050 ns);
       the scan shift of the revision's routed netlist through all nine
       chains (``make eco-own-checks``).
   * - M4
     - In a metal-only revision the sign-off's added and moved cells are both
       zero, so its 300-cell goal always holds and the reserve is only
       reported.
     - low
     - A project check counts spares used plus base cells rewired against
       300 and fails on any spare type under half free, overall and in the
       tracker region.
     - ``make eco-spare-check`` (``scripts/eco_spares_check.py``): 177
       spares and 7 base cells, 184 in all, and every type at least half free
       on the revision of 5bc835b; seen to fail on 60% of the region's NAND2
       spares used and on 30 spares with 280 rewired cells.
   * - M5
     - Groups created after the chains are stitched leave their flops on no
       chain, and groups created earlier and left free lose the grid.
     - low
     - Groups are placed as fixed cells after the first global placement and
       before the chains are stitched.
     - ``make check-layout`` and ``check-floorplan`` on the base of 5bc835b
       (``scan_unchained`` 0, core chains of 1,307 to 1,308 flops with the
       57 spare flops); ``make spare-count`` (every spare fixed and at its
       listed place); the scan shift of the base's routed netlist through
       all nine chains; ``runs/spares.png``.
   * - P1
     - Registers grouped by their clock gate hide the labeler's run queue
       (32 entries of 62 bits, 1,984 flops, ungated and sharing the clock of
       the pixel delay, which changes every cycle) and the line buffer's
       1,032 flops under one enable, so the breakdown shows neither as a
       lever although the queue alone draws about 4.9 mW.
     - high
     - The breakdown groups registers by RTL register and load condition,
       ungated ones by always block and entry, with rows for the run queue,
       the line buffer by entry, the list and table captures and the output
       skid buffer; each RTL change cites its rows.
     - ``runs/power.rst`` (Breakdown of release 1.3: the per-instance power
       of 324a172's release build by ``make power-breakdown``, rows R1 to
       R37 with the clocked and changed shares of each group; Breakdown of
       the new base: the same rows regrouped on a routed layout of the gated
       RTL with each row's saving); ``make power-breakdown-check``
       (``tests/power``); ``runs/rtl_freeze.rst`` (each commit with its
       rows).
   * - P2
     - Power recovery in repair with no margin can take the loop's slack to
       about zero and ``ptk`` still passes; the wall-margin term then costs
       the loop up to 0.21 ns, and on frozen base masks the revision misses
       4.25 ns with no mend.
     - high
     - Recovery on ``ptk`` alone and off the loop's cone and the comparison's
       drivers; the base keeps at least 0.3 ns of loop slack, and the trial
       assignment fails below that.
     - No power recovery in repair was made: the breakdown puts the most
       that sizing could save at about 0.1 mW (half of the 0.184 mW in cells
       above the smallest drive and of the 0.016 mW of leakage), the bound
       under which no change is made (``runs/power.rst``, Sizing; Left out
       and not made), so repair sizes no cell for power on any level. The trial assignment's floor
       (``spare_trial_loop_floor`` 0.3 ns, ``make spare-trial``, seen to fail
       on a floor of 10 ns) gave the loop +0.883 ns after the patch on the
       base of the ninth whole run; ``make path-classes`` on that run gave
       the loop +0.671 ns in ``ptk`` and +0.671 ns in ``ptk_eco``
       against 4.25 ns, and sign-off's ``slack`` of ``ptk_eco`` +0.629 ns
       (``runs/signoff.rst``).
   * - P3
     - The loop spares are placed beside drivers named by synthesis's
       numbered nets, which any RTL change renumbers, so the spares land
       beside unrelated drivers and the loop loses 0.2 to 0.38 ns with
       nothing failing.
     - medium
     - The loop nets are found again on each netlist by function (the nets
       that the patch mends into the D inputs of ``valid`` and ``claimed``),
       and the spare stage fails if a loop spare stands more than 20 um from
       a driver that the trial assignment rewires.
     - ``scripts/loop_nets.py`` through ``build/ptk/loop_nets.tcl`` (seen
       to fail on the base's netlist given as its own revision);
       ``make spare-trial``'s distance check (``spare_loop_distance`` 20 um,
       seen to fail on loop spares listed 50 um east). In the ninth whole run
       the loop spares stood 3.8 and 3.9 um from the drivers that the trial
       rewires; ``runs/loop_spares.rst``, :doc:`eco` (Loop spares).
   * - P4
     - Layouts of one netlist gave 43.43 to 45.17 mW on the same workload,
       and the tree settings alone moved clock power by 0.6 mW, so changes
       credited with exactly the 4.4 mW that the goal needs can land near
       40 mW.
     - medium
     - At least 5.2 mW planned; tree and spare settings fixed before the
       breakdown; each change judged on the per-instance power of a routed
       layout.
     - ``runs/power.rst`` (Planned changes: 19.37 mW; Each change on a
       routed layout: 43.70 to 20.95 mW over C1 to C4, with a row for each
       in ``runs/runs.csv``). The tree setting ``cts_buffers``, which keeps
       release 1.3's buffer and inverter families, was added after the
       changes, when the labeler's new gates had left the tree builder with
       buffers alone (``runs/clock_tree.rst``). Sign-off's ``power`` goal in
       the ninth whole run: ``ptk`` 21.14 mW and ``ptk_eco``
       21.14 mW against 39.3 mW.
   * - P5
     - ``record`` allows 2%, and one RTL feeds all four levels, so the first
       ``--release`` run after the change would fail ``record`` on every
       level.
     - low
     - One whole run records all four levels with ``--record``; ``record``
       compares against it from then on.
     - The ninth whole ``make signoff`` (``runs/signoff.rst``) recorded all
       four levels in ``runs/signoff.csv``, and ``make release`` compared
       every level with it (``runs/release.rst``, release 1.4).
   * - C1
     - The plan's die of 2,180 x 1,363 um lies only 660 um2 under the
       2,972,000 um2 goal, while a site column is 654 um2 and a row 8,240
       um2; the outline script rounds up, to 2,972,078 um2 from the core that
       the goal leaves, and the early run of CI judges no goals, so the miss
       would first show at a whole sign-off.
     - medium
     - The outline stated on the grid in the level's settings, 4,494 sites by
       354 rows (die 2,177.28 x 1,360.80 um, 2,962,843 um2), and the floorplan
       check comparing the die with the locked goal.
     - ``make LEVEL=ptk_compact check-floorplan`` (in CI's flow step and the
       layout checks of every whole run): ``outline_goal`` passes at
       2,962,843 um2 and is seen to fail on a die 50 um taller (3,071,707
       um2, ``tests/cases/die_over_goal.py``); sign-off's ``goals`` on both
       new levels in their record runs (``runs/signoff.rst``) and in the
       release run of 1.5 (``runs/release.rst``).
   * - C2
     - The middle band falls from 1,084 to 914 um; in the released
       proportions the labeler gets 0.38 mm2 of rows for its 0.36 mm2, 95% at
       placement against a density of 0.62, and spreads 0.20 mm2 into its
       neighbours, with about 0.1 mm2 of rows to spare for padding.
     - medium
     - The band shared out from each part's area at the target density, the
       lists inside the labeler's part, each part's placed density reported,
       and a wider channel or a move of the lists in place of padding past a
       quarter.
     - ``flow/parts.tcl`` shares the core out (west 530, middle 920, east 707
       um) and ``scripts/floorplan_map.py`` reports each part's placed
       density (58.9, 59.0 and 59.1%), the congestion over the run queue and
       line buffer (none of the 88 gcells over capacity) and the wire lengths
       against the released layout's (``runs/compact.rst``, floorplans 1 and
       2). Placement spreads every part at one density, so none overflows;
       the units' cells do not keep to their parts, and no region or padding
       was needed.
   * - C3
     - Four sign-off runs of six jobs took 47.3 GB and 4 GB of an added swap
       file in the release run of 1.4; without it the fourth run is killed.
     - medium
     - At most three sign-off runs at once and each run's peak memory
       recorded.
     - ``make signoff`` and ``make release`` run every sign-off through
       ``scripts/signoff_slot.py`` with three slots (``SIGNOFF_SLOTS``), and
       each run's peak memory is written to ``build/signoff/NAME.memory.txt``.
       The record runs of the new levels, two side by side, peaked at 16.8
       and 17.1 GB of their own processes and 32.2 GB in use on the machine,
       with no swap (``runs/signoff.rst``). The release run of 1.5
       (``make release`` of all six levels at commit ef9c4a7,
       ``runs/release.rst``) ran them in two waves of three, five jobs each:
       the runs peaked at 11.9 to 14.4 GB of their own processes and the
       machine at 33.6 GB in use of its 47 GB, with no swap.
   * - C4
     - The plan's 64% of the rows was the routed cell area, which already
       holds spares, ties, hold cells and the tree, and the plan reserved
       their area again.
     - low
     - Both figures on the flow's rows; placement's density set from the 56%
       with about 6 points reserved.
     - The floorplan and placement records of ``runs/compact.rst``: 53.7% of
       the flow's rows at the floorplan, 59.0% after placement and repair,
       62.6% routed; ``placement_density`` 0.62 with its reason in
       ``flow/levels/ptk_compact.tcl``; ``check-floorplan`` holds the routed
       rows to at most 66% (``placement_rows_utilization``).
