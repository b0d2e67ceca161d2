# level ptk, the released grade at 117.6 MHz: its own choices over flow/settings.tcl

# the stages read the cell Liberty revision that sign-off reads, as the 133.3 MHz grade's do
set cell_liberty_dir $platform/lib

# the signal pins as released, so that the abstract keeps its footprint and pins
set pin_placement flow/pins_released.tcl

# clock tree: with the spare flops the builder's own tree spread the routed clk_core registers over 0.208 ns against
# 0.20, with the latest at 1.998 ns against 2.0; leaves of at most 60 um keep their wires short, which took 0.34 ns
# off the insertion, and the routed tree evened out within 0.1 ns brings the spread to 0.162 ns (runs/clock_tree.rst)
set cts_max_diameter 60
set routed_clock_skew 0.1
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
# of its own from the inset inside the region, with every group whole inside it
set spare_pitch {150 150}
set spare_tracker_pitch {150 140}
set spare_region_inset 10
# the tracker region: the box of these registers as first placed, between the quantiles given, widened by the margin in um
set spare_region_registers u_tracker.*
# 3% on each side: on the RTL with the port repairs the first placement spread the tracker's outer registers, so the
# box between the 1% quantiles stood 792 um tall against 680 um between the 5% ones, and its 40 groups took the spares
# to 1,302, over spare_max_cells
set spare_region_quantile 0.03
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
set spare_tap_spares {{u_tracker.blob_cmin* u_tracker.blob_cmax*} {a21oi 34 o21ai 28 nor2 32 nand2 30 inv 14 xnor2 8 xor2 3 nand2b 4 nor2b 3 buf 4}}
# the A2 registers can be placed in the channel between the two blob-list memories, whose keep-out reaches 180 um above
# and below the channel's middle; 200 um still costs the comparison under 0.6 ns at 2.9 ps/um against its 3 ns of slack
set spare_tap_distance 200
set spare_tap_width 60
# a group's rows are at most this wide, in um
set spare_group_width 30
# no group within this distance of the core's edge, where the pin corridors run, in um
set spare_edge_clearance 40
set spare_tie_fanout 6
set spare_max_cells 1300
