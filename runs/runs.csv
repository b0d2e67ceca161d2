run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
placement-no-repair,global placement,-1.32,-628.0,-0.54,,,2062458,full RTL; ideal clocks; no setup repair
placement-repair-pins-kept,global placement,-0.52,-0.65,-0.54,,,2058601,repair_timing -skip_pin_swap
placement-repair,global placement,0.94,0.00,-0.54,,,2056054,repair_timing; equivalence proved
synth-24-slots,synthesis,-0.73,-35.39,,,,1736007,NUM_SLOTS = 24; 46029 cells; estimate before layout
placement-24-slots,global placement,0.94,0.00,-0.55,,,1944279,NUM_SLOTS = 24; sign-off technology LEF; flow.sdc; loop 2.47 ns; equivalence proved
route-first,detailed route,0.875,0.00,-0.015,0,0,1997907,sign-off slack/electrical/clocks: hold miss at bank inputs; 45 ports without buffer
route-repaired,detailed route,0.971,0.00,0.041,0,0,1997907,repair on global-route wires; buffer_ports; rst_fabric_n still unbuffered
route-final,detailed route,0.697,0.00,0.063,0,0,1997543,sign-off slack/electrical/clocks pass; reset port buffers kept; 55% utilization; 2406.72 x 1508.22 um core
route-tree-bound,detailed route,0.734,0.00,0.070,0,0,2012170,tree built to 0.08 ns; clk_core register spread 0.163 ns routed (0.238 before); insertion 1.89 ns; sign-off slack/electrical/clocks pass; 55.4% utilization
signoff-first,sign-off,0.697,0.00,0.063,0,0,1997543,"whole run on commit 40339d5: 26 passed; structure, crossings, gatesim and record failed (runs/signoff.rst)"
signoff-second,sign-off,0.734,0.00,0.070,0,0,2012170,"whole run on commit 3566fe9: SIGNOFF PASS, 29 passed; DRC 0, LVS pass, IR 0.064%; 46.05 mW"
signoff-third,sign-off,0.724,0.00,0.060,0,0,2004110,"whole run on commit bdd4a1a with the revision's 70 registers held: SIGNOFF PASS, 29 passed; DRC 0; IR 0.072%; 45.11 mW"
eco-signoff,sign-off,0.530,0.00,0.060,0,0,2005520,"wall-margin revision on commit 658f77e: SIGNOFF PASS ptk_eco, 30 passed; 141 cells added, 18 removed, 4 moved; frozen passes"
eco-chains-balanced,sign-off partial,0.530,0.00,0.060,0,,2005520,wall-margin revision with its new flops on the shortest core chains (1301 to 1302 flops): frozen/equiv/slack/electrical/clocks/routing pass; 141 added and 8 moved
handoff-by-corner,hand-off views,0.724,,0.060,,,,views of both levels with sign-off's extraction and corner spread; slow setup and fast hold within 1 ps of sign-off on both levels
signoff-fourth,sign-off,0.724,0.00,0.060,0,0,2004110,make signoff from a clean checkout of cdc009d in 87.7 min: SIGNOFF PASS ptk (29 passed) and ptk_eco (30 passed; setup 0.530 ns; 149 cells added or moved); every own check passes; no pending row
signoff-release,sign-off,0.724,0.00,0.060,0,0,2004110,"make release from a clean clone of 6f62f7d in 46.7 min: SIGNOFF PASS ptk (30 passed, record compared) and ptk_eco (31 passed); every own check and both levels' hand-off views pass"
handoff-readback,hand-off read-back,0.724,,0.060,,,,make handoff at 5219449: models of both levels read back under a wrapper at three corners; 707 port paths a corner within 48.0 ps of flat timing (scan_in[8]; bounds 85.0 and 166.7 ps); 3 min 52 s on four threads
signoff-fifth,sign-off,0.724,0.00,0.060,0,0,2004110,make signoff from a clean clone of 4f2daf5 in 94.7 min: SIGNOFF PASS ptk (28 passed) and ptk_eco (29 passed; setup 0.530 ns) with lock not applicable outside the usual folder; figures equal to the fourth run; history run at every offset and the timing-model read-back pass
release-1.1,sign-off,0.724,0.00,0.060,0,0,2004110,"make release from a clean clone of e863eea in 47.4 min: SIGNOFF PASS ptk (30 passed, record compared) and ptk_eco (31 passed); every own check including the background mutant proof and both levels' hand-off views with their read-back pass; figures equal to release 1.0"
grade-repair-chains,route,0.10,0.00,0.07,,0,1999183,ptk_133 at a7f9664: core reset through up to 24 of 1218 repair buffers (5.45 ns at placement); scan_en through up to 23 of 2172 repeaters (5.82 ns); loop +0.285 routed
grade-planned-trees,route,0.08,0.00,0.06,,0,2009262,ptk_133 at 162ffaa with planned trees: core reset 10 deep in 1005 buffers (3.24 ns at placement; slack +3.65 and +3.53 after the clock tree); scan_en 14 deep in 1563 (2.92 ns); loop +0.360 routed; ptk rebuilds byte-identical
handoff-grade-first,hand-off views,-0.0147,,0.0566,,,,make LEVEL=ptk_133 handoff-check-ptk at 338c605 on the grade's first routed layout: every view and read-back item passes (clk_core bound 75.0 ps; worst -63.9 ps at scan_in[8]); handoff-grade fails with 148 of 191 pins moved along their edges against the released abstract
grade-v0-period,sign-off timing,0.010,0.00,0.064,,0,2010726,ptk_133 at 28de861 with flow/levels/ptk_133.tcl cut to the period alone: slack and clocks pass; memory reads +0.010 (bank 3) and +0.059; loop +0.088
grade-v1-liberty,sign-off timing,0.092,0.00,0.060,,0,1999183,ptk_133 at 28de861 cut after cell_liberty_dir: slack and clocks pass; loop +0.168
grade-v2-wires,sign-off timing,0.053,0.00,-0.005,,0,2044519,ptk_133 at 28de861 cut after estimate_signoff_wires: hold fails from g_bank[0].held_mask[1] to A_BM[15] (2 endpoints 0.011 ns in all)
grade-v3-trees,sign-off timing,0.006,0.00,0.008,,0,2059040,ptk_133 at 28de861 cut after planned_trees: slack and clocks pass; loop +0.006; reset release +3.883
grade-v4-margin,sign-off timing,-0.057,-0.11,0.059,,0,2035406,ptk_133 at 28de861 cut after setup_margin: setup fails on the history read (2 endpoints); memory clock pins 0.10 to 0.19 ns behind their capture registers
grade-v5-advance,sign-off timing,0.072,0.00,0.037,,0,2029933,ptk_133 at 28de861 as committed: memory reads +0.154 and +0.133; memory inputs +0.276; hold into memories +0.037; rebuilt with equal DEFs
grade-e0-mean,sign-off timing,-0.458,-11.92,0.037,,0,2031334,ptk_133_eco on v5 with mean placement and no isolation: loop fails from claimed[21] to valid[8] (49 endpoints); eco_cells_touched 147
grade-e1-median,sign-off timing,-0.144,-0.24,0.037,,0,2031334,ptk_133_eco on v5 with median placement and no isolation: list_a_capture[0] to pre[11] fails (4 endpoints); loop +0.072; eco_cells_touched 147
grade-e2-isolate,sign-off timing,0.046,0.00,0.037,,0,2031385,ptk_133_eco on v5 as committed: 7 base nets isolated; slack clocks and frozen pass; eco_cells_touched 154
grade-eco-first,eco,,,,,,,ptk_133_eco on the grade's first layout (a7f9664) with the patch script's mean placement: flow loop -1.298 ns through eco_cell_6 placed 385 um from the loop
grade-eco-isolate-first,sign-off timing,-0.038,,0.060,,,,ptk_133_eco on the grade's first layout with median placement and 12 isolation buffers: read_select_2 to pre[19] fails (4 endpoints); eco_cells_touched 167; repair_timing -sequence buffer in place of isolation inserted 734 buffers and was dropped
signoff-sixth,sign-off,0.160,0.00,0.026,0,0,,make signoff from a clean clone of 737f744 in 77 min with both grades' chains side by side: SIGNOFF PASS ptk (29) ptk_eco (30) ptk_133 (29; setup +0.160 hold +0.026) and ptk_133_eco (30; 166 cells added or moved; loop +0.189); released levels' DEFs and figures unchanged; grade's abstract equal to the released one in footprint and pins
release-1.2,sign-off,0.160,0.00,0.026,0,0,,make release from a clean clone of 794fb83 in 44.0 min: SIGNOFF PASS ptk (30) ptk_eco (31) ptk_133 (30) and ptk_133_eco (31) under --release with record compared; every own check and the hand-off views of all four levels pass; the grade's abstract equals the released one in footprint and pins
base-liberty-nospares,sign-off timing,0.551,0.00,0.069,,,,ptk at 56e5058 with SPARE_CELLS=0: sign-off's cell Liberty and released pins; 44.04 mW
base-spares-first,sign-off timing,0.783,0.00,0.007,,,,ptk at 56e5058 with spares: hold into bank 0's A_BM[62] at the fast corner +0.007 ns; equiv rtl structure antenna clocks pass
base-spares-hold015,sign-off timing,0.952,0.00,0.055,,,,ptk with spares and hold_margin 0.15: 2533 hold cells against 857; dropped
base-spares-estimates,sign-off timing,0.757,0.00,0.001,,,,ptk with spares and estimate_signoff_wires: hold +0.001 ns; dropped
base-nospares,sign-off timing,0.559,0.00,0.088,,,1119900,ptk at 8f2670a with SPARE_CELLS=0 and the memories' hold uncertainty in the layout constraints: 43.91 mW; IR 0.050%; 57530 placed cells
base-spares,sign-off timing,0.901,0.00,0.076,,,1142900,ptk at 8f2670a with 1221 spares and 439 tie cells: 45.17 mW; IR 0.086%; 59707 placed cells; 884 hold cells
base-spares-final,sign-off timing,0.688,0.00,0.063,,,1140700,ptk at 4234edb with 1287 spares (33 tracker groups and 94 others) and 482 tie cells: 44.36 mW; IR 0.043%; 59728 placed cells; core reset recovery +1.042 ns
clock-tree-e0,route,0.74,0.00,0.05,,,,ptk at 2049ea9: clk_core registers spread 0.208 ns (bound 0.20); latest 1.998 ns
clock-tree-e2,route,1.00,0.00,0.08,,,,leaves of at most 60 um: spread 0.201 ns; latest 1.659 ns; dropped
clock-tree-e4,route,0.70,0.00,0.03,,,,routed tree evened out within 0.1 ns: spread 0.144 ns; latest 2.137 ns over 2.0; dropped
clock-tree-e8,route,0.96,0.00,0.03,,,,leaves of at most 60 um and the routed tree evened out before fill: spread 0.162 ns; latest 1.733 ns; kept (sign-off slack alone +0.822/+0.050)
base-nospares-final,sign-off timing,0.691,0.00,0.072,,,1123812,ptk at 9356558 with SPARE_CELLS=0 and the short clock leaves: 43.43 mW; IR 0.054%; 60285 placed cells
base-spares-signoff,sign-off,0.822,0.00,0.050,,0,1135466,ptk whole sign-off from a clean clone of 5bc835b: SIGNOFF PASS; 43.70 mW; IR 0.061%; 61113 placed cells
eco-metal-signoff,sign-off,0.798,0.00,0.050,,0,1135466,ptk_eco whole sign-off from a clean clone of 5bc835b: SIGNOFF PASS; metal-only; 177 spares and 7 base cells rewired; 356 nets routed again; frozen base_layers and clock_tree unchanged; loop +0.818
signoff-attempt-febbd24,own checks,,,,,,,make signoff of febbd24 stopped in the base's clock-tree check (spread 0.208 ns against 0.20) before sign-off
release-1.3,sign-off,0.822,0.00,0.050,,0,1135466,make release of 324a172 from a new clone: all four levels SIGNOFF PASS under --release with record compared; 66.1 minutes
loop-spares-1.3-names-df99679,route,0.963,0.00,0.03,,,,ptk at df99679 with the loop nets of 1.3 written by hand: place.def and route.def equal release 1.3's; spare-trial fails (group taking _030108_ 85.1 um from its driver); trial loop +0.902; flow's estimates
loop-spares-df99679,sign-off timing,0.285,0.00,0.052,,,,ptk at df99679 with the loop nets found (_009681_ and _030108_): spare-trial passes (11.7 and 15.4 um; loop +0.640 against 0.3); revision 183 spares and 7 cells rewired; signoff --only slack; runs/loop_spares.rst
power-1.3-base,power,,,,,,,signoff --only power of 324a172's release build: 43.696 mW on the workload (before of every change below); runs/power.rst
power-c1-8c1368d,route,0.75,0.00,0.06,,,,run queue gates (C1) with the spare stage of 7ef5fcd: 31.743 mW (signoff --only power; 43.696 before; -11.95 mW); bench and trace match; flow's estimates; layout without the four loop spares
power-c2-2b7eedf,route,0.90,0.00,0.02,,,,line buffer held in place (C2) on top of C1: 25.559 mW (31.743 before; -6.18 mW); flow's estimates; without the loop spares
power-c3-3e8683c,route,0.96,0.00,0.07,,,,engine stage and capture gates (C3) on top of C1 and C2: 24.400 mW (25.559 before; -1.16 mW); flow's estimates; without the loop spares
power-c4-cb36b2d,route,0.91,0.00,0.02,,,,"memory enables held low when idle (C4) on top of C1 to C3: 20.952 mW (24.400 before; -3.45 mW, of which the power check's product of pin duties gives about 2.7); flow's estimates; without the loop spares"
signoff-attempt-ac3c32e,own checks,,,,,,,make signoff of ac3c32e stopped in the clock-tree checks: ptk's latest register at 2.30 ns against 2.0 (buffers alone) and ptk_133's routed spread 0.228 ns against 0.20; fixed by eb0d297 and 7ee8510
signoff-attempt-7ee8510,sign-off,,,,,,,make signoff of 7ee8510 failed sign-off's rtl (run queue arrays as multi-clock memories) and structure (tie net named scan_out[0]); fixed by 156de1c
signoff-8-156de1c,sign-off,0.671,0.00,0.041,,,,eighth make signoff from a new clone of 156de1c: ptk SIGNOFF PASS 21.139 mW; ptk_133 SIGNOFF PASS (setup +0.207 hold +0.019; 23.578 mW); ptk_133_eco SIGNOFF FAIL slack -0.430 (isolation buffer among the far loads); cut off by a machine replacement during ptk_eco's sign-off
signoff-9-c963c70,sign-off,0.671,0.00,0.041,,0,1129920,ninth make signoff from a new clone of c963c70 (204 minutes; lock not applicable outside the usual parent folder): all four levels SIGNOFF PASS with --record; ptk 21.139 mW; ptk_eco 21.144 mW setup +0.629 (182 spares and 7 base cells; 363 nets routed again); ptk_133 23.578 mW setup +0.207 hold +0.019; ptk_133_eco setup +0.207 (151 added 26 moved)
release-1.4,sign-off,0.671,0.00,0.041,,0,1129920,make release of 9942a9a from a new clone under the usual parent folder: all four levels SIGNOFF PASS under --release with lock and record compared; routed DEFs equal to the ninth run's; 91.7 minutes with four sign-off runs side by side (SIGNOFF_JOBS=6)
compact-floorplan-1,global route,0.93,0.00,0.10,0,,2006807,ptk_compact lists at the centre of the labeler's part (spare pitch 150 um; 989 spares): 63 gcells over adjusted capacity at most 2 tracks; kept (runs/compact.rst)
compact-floorplan-2,global route,0.72,0.00,0.08,0,,,ptk_compact lists against the east border of the labeler's part: 410 gcells over adjusted capacity up to 7 tracks at the lists' channel mouth into the tracker; rejected
compact-eco-1,sign-off partial,0.539,0.00,0.067,,,,ptk_compact_eco with the tap cluster by the A2 registers and the isolation reach of 40 um: 5 nets left unisolated (nearest buffer 85-133 um); base +0.592
compact-eco-2,sign-off partial,0.493,0.00,0.079,,,,tap cluster by the A2 registers' D drivers: buffers still 84-134 um from the drivers; base +0.543
compact-eco-3,eco,,,,,,,six buffers in a cluster of their own by those drivers: 52-103 um; not timed
compact-eco-4,sign-off partial,0.538,0.00,0.061,,,,one buffer beside each A2 register's D driver (1197 spares): 10 nets isolated by buffers 3-18 um from their drivers; base +0.604; labeler_to_tracker +0.906 base / +0.896 revision
compact-record-5d1d24a,layout checks,,,,,,,clean-clone record run of ptk_compact stopped at check-layout: routed clk_core registers spread 0.201 ns against 0.20; fixed by routed_leaf_spread 0.18 (0388003)
record-compact-0388003,sign-off,0.631,0.00,0.065,,0,1137460,clean-clone record runs of ptk_compact (SIGNOFF PASS 29; 21.009 mW; IR 0.052%; peak 16.8 GB) and ptk_compact_eco (SIGNOFF PASS 30; setup +0.492; 184 spares and 8 base cells rewired; peak 17.1 GB) with --record; hand-off views read back
release-1.5,sign-off,0.631,0.00,0.065,,0,1137460,make release of ef9c4a7 from a new clone under the usual parent folder: all six levels SIGNOFF PASS under --release with lock and record compared; ptk_compact figures shown (die 2962843 um2); routed DEFs equal to release 1.4 (released levels) and the record runs (compact); 133.6 minutes in two waves of three sign-off runs (SIGNOFF_JOBS=5); peaks 11.9-14.4 GB a run and 33.6 GB on the machine; no swap
record-ports-b78a11f-133-fail,layout checks,,,,,,,"clean-clone record run of the port repairs (b78a11f): ptk_133 stopped at check-layout, routed clk_core registers 1.839 to 2.064 ns (spread 0.225 against 0.20, insertion over 2.0); tree builder kept to the sg13g2_buf_1 families; fixed by the released grade's cts_buffers (97c8979)"
record-ports-b78a11f,sign-off,0.779,0.00,0.081,,0,1132158,clean-clone record runs of the port repairs (b78a11f; ptk_133 chain again at 97c8979): all six levels SIGNOFF PASS with --record; ptk shown (21.03 mW; IR 0.062%; 1172 spares); ptk_eco +0.780 (177 spares and 7 base cells rewired); ptk_133 +0.213 / +0.027 (24.92 mW); ptk_compact +0.420 (21.49 mW); floorplans equal to release 1.5; peak 46.0 GB on the machine with builds beside three sign-off runs; no swap
release-1.6,sign-off,0.779,0.00,0.081,,0,1132158,make release of 24ccebd from a new clone under the usual parent folder: all six levels SIGNOFF PASS under --release with lock and record compared; ptk shown; routed DEFs equal to the record runs of the port repairs; 86.3 minutes in two waves of three sign-off runs (SIGNOFF_JOBS=5); peaks 9.9-13.1 GB a run and 33.7 GB on the machine; no swap
