# level ptk_compact, the compact derivative of the released grade at 117.6 MHz: the released grade's RTL, memories, clocks,
# modes and limits on a die at least 20% smaller, with its own choices over flow/settings.tcl; every choice of ptk's
# that is not named here is repeated below unchanged

# outline on the site and row grid, frozen with the floorplan before closure: a core of 4,494 sites by 354 rows,
# 2,157.12 x 1,338.12 um (1.612:1), inside the released margins of 10.08 and 11.34 um, gives a die of
# 2,177.28 x 1,360.80 um, 2,962,843 um2 against the goal of at most 2,972,000 (20% under the released 3,715,311 um2);
# one more row (8,230 um2 of die) or two more site columns would still fit, three rows would not (doc/floorplan.rst)
set frozen_die {2177.28 1360.80}
set frozen_core {2157.12 1338.12}
# the cells with scan flops and the memories fill about 65% of that core at the floorplan
set utilization 0.65
# placement's target density: the netlist's standard cells fill about 56% of the rows that the flow cuts at the
# floorplan, and spares, their ties, hold cells and the clock tree add about 6 points by the routed layout, so the
# density is 0.62, the released grade's, which placement spreads the cells at (doc/floorplan.rst)
set placement_density 0.62

# the released pins on the new edges: each keeps its edge, layer and order and moves with its group's anchor
set pin_placement flow/pins_derived.tcl
set pin_source flow/pins_released.tcl
set pin_source_die {2426.88 1530.90}
set pin_source_core {2406.72 1508.22}

# the middle band shared out west to east from each part's area at the placement density (flow/parts.tcl): the pixel
# input, registration and background datapath between the banks, the labeler with the blob lists, the tracker with the
# output buffer beside the track pins; the lists stand at the centre of the labeler's part; the bridge, registers,
# history and reset synchronisers sit by the north pins and the history at the east end, so they count east
set floorplan_parts {west {u_pixel_in u_registration u_background} middle {u_labeler} east {u_tracker u_track_out u_history u_regs u_bridge u_reset_core}}
set list_part middle
set part_default east

# the stages read the cell Liberty revision that sign-off reads, as the 133.3 MHz grade's do
set cell_liberty_dir $platform/lib

# clock tree: with the spare flops the builder's own tree spread the routed clk_core registers over 0.208 ns against
# 0.20, with the latest at 1.998 ns against 2.0; leaves of at most 60 um keep their wires short, which took 0.34 ns
# off the insertion, and the routed tree evened out within 0.1 ns brings the spread to 0.162 ns (runs/clock_tree.rst)
set cts_max_diameter 60
set routed_clock_skew 0.1
# on the compact floorplan, with the driver spares, the routed clk_core registers spread over 0.201 ns against 0.20
# (1.650 to 1.851 ns, the earliest in the registration's columns); early routed leaves take a delay buffer, as the
# 133.3 MHz grade's do
set routed_leaf_spread 0.18
# with the labeler's 80 new gates the builder kept to buffers alone, which by its own count adds 30% to the
# latency, and the latest register arrived at 2.30 ns against 2.0; the buffer and inverter families that 1.3's tree used
set cts_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4
  sg13g2_inv_8 sg13g2_inv_16}

# spare cells for a metal-only revision (flow/spares.tcl); each type is the cell that a small change maps onto
set spare_masters {
  inv sg13g2_inv_1 buf sg13g2_buf_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1
  xor2 sg13g2_xor2_1 xnor2 sg13g2_xnor2_1 mux2 sg13g2_mux2_1 nand2b sg13g2_nand2b_1 nor2b sg13g2_nor2b_1
  flop sg13g2_sdfrbpq_1 diode sg13g2_antennanp
}
# the synthesis families of those types, onto which the revision's patch is mapped
set spare_types {inv buf nand2 nor2 a21oi o21ai xor2 xnor2 mux2 nand2b nor2b}
# groups on a grid of this pitch in um, x and y, from half a pitch inside the core, and over the tracker region on one
# of its own from the inset inside the region, with every group whole inside it; the smaller core holds 40 groups
# outside the tracker region at the released pitch of 150 um, 989 spares in all (2.2% of the logic cells), and a
# pitch of 110 um gives it about the released grade's count of groups per logic cell
set spare_pitch {110 110}
set spare_tracker_pitch {150 140}
set spare_region_inset 10
# the tracker region: the box of these registers as first placed, between the quantiles given, widened by the margin in um
set spare_region_registers u_tracker.*
set spare_region_quantile 0.01
set spare_region_margin 50
# content of a group: type and count; a list of types rotates over the groups, and N/M puts N in every M-th group
# over the tracker region, the wall-margin patch's mapped types doubled (doc/floorplan.rst derives the counts)
set spare_tracker_group {a21oi 3 o21ai 2 nor2 2 nand2 2 inv 2 xnor2 1 {xor2 nand2b nor2b} 1 mux2 1 buf 1 flop 1 diode 1/3}
# elsewhere lighter
set spare_other_group {inv 1 {nand2 nor2} 1 {a21oi o21ai} 1 {buf mux2} 1 {xnor2 xor2 nand2b nor2b} 1 flop 1/4 diode 1/4}
# loop spares beside the drivers of the association-loop nets that the wall-margin patch gates; synthesis builds the
# new-track condition twice, once into the slots' state and once into the load registers, and the patch gates one net
# in each, so scripts/loop_nets.py finds each role's net again on every netlist by the registers whose D inputs it mends
set spare_loop_registers {
  load {u_tracker.load_slot* u_tracker.load_new* u_tracker.slots_full*}
  state {u_tracker.valid* u_tracker.claimed*}
}
set spare_loop_spares {load {nand2b nor2b} state {nor2b nand2b}}
set spare_loop_distance 20
# least setup slack of the association loop in the trial assignment, in ns: the wall-margin term cost the loop 0.004 ns
# in 1.3's metal-only revision and 0.21 ns in 1.2's all-layer one, and on the base's masks a loop that misses cannot be mended
set spare_trial_loop_floor 0.3
# a tap cluster beside the A2 registers, whose inputs (the blob list's entry) the near-wall comparison reads from nets
# of weak drivers on the paths into the tracker's pre registers: the comparison's mapped types with a fifth to spare,
# so that its twelve levels stay within the cluster rather than hop between grid groups
# here the cluster's buffers stand apart, one beside the driver of each A2 register's D input (flow/spares.tcl, driver
# spares, within spare_loop_distance): in the one cluster they stood at its east end, 84 to 134 um from the five drivers
# that the patch would isolate, and six in a cluster of their own stood 52 to 103 um from them, since those drivers
# spread over about 100 um
set spare_tap_spares {{u_tracker.blob_cmin* u_tracker.blob_cmax*} {a21oi 34 o21ai 28 nor2 32 nand2 30 inv 14 xnor2 8 xor2 3 nand2b 4 nor2b 3}}
set spare_tap_driver_spares {{u_tracker.blob_cmin* u_tracker.blob_cmax*} {buf 1}}
# the A2 registers can be placed in the channel between the two blob-list memories, whose keep-out reaches 180 um above
# and below the channel's middle; 200 um still costs the comparison under 0.6 ns at 2.9 ps/um against its 3 ns of slack
set spare_tap_distance 200
set spare_tap_width 60
# the cluster stands at the drivers of the A2 registers' D inputs rather than at the registers: the near-wall comparison
# reads those weak drivers' nets, and the patch's isolating buffer for such a net is chosen near its driver; on this
# floorplan the A2 registers spread over 116 um on average from the cluster placed by them, and its buffers stood 85 to
# 133 um from the five drivers that the patch would isolate
set spare_tap_anchor drivers
# the patch's isolating buffer for a base net of little slack stands within this many um of the net's driver and
# nearer to it than the new loads, or the loads join the net itself: in release 1.4's revision the nearest free buffer
# stood 114 um from sg13g2_a22oi_1 _36961_, whose new loads were 65 um away, and the weak driver's longer wire cost
# the labeler-to-tracker path 0.286 ns
set spare_isolate_reach 40
# a group's rows are at most this wide, in um
set spare_group_width 30
# no group within this distance of the core's edge, where the pin corridors run, in um
set spare_edge_clearance 40
set spare_tie_fanout 6
set spare_max_cells 1300
