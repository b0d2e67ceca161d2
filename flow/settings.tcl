# inputs
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
# the level: ptk, the released grade at 117.6 MHz, ptk_133, the 133.3 MHz grade, or ptk_compact, the released grade's
# compact derivative; a revision takes its base's
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "ptk"}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
# the technology LEF is the one that sign-off reads, whose via rules for the grid differ from the kit's copy
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
# the level's constraints for the layout stages, and its core period, which the loop's bound in the reports follows
set sdc_file constraints/${level}_flow.sdc
source constraints/period_$level.sdc
# cell Liberty that the stages read
set cell_liberty_dir $kit/sg13g2_stdcell/lib
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# synthesis: the planned size at NUM_SLOTS = 24, judged on cells other than buffers and ties
set planned_cells 43100
set planned_cells_tolerance 0.10

# floorplan
set site CoreSite
set utilization 0.52
set aspect 1.6
# outline frozen with the RTL, from the synthesized area at 52% and 1.6:1; every later run and the revision keep it
set frozen_die {2426.88 1530.90}
set frozen_core {2406.72 1508.22}
set macro_halo 20.0
set macro_spacing 40.0
set list_channel 80.0
# parts of the middle band, west to east, each with its units ({part {units} ...}; empty: the blob lists at the core's
# centre), the part that holds the blob lists and where in it they stand (centre or east), and the part that takes
# cells of units not listed
set floorplan_parts {}
set list_part ""
set list_part_side centre
set part_default ""
set pin_hor_layer Metal3
set pin_ver_layer Metal4
set pin_edge_clearance 20.0
# a place_pin script that fixes every signal pin (empty: pins placed by interface regions)
set pin_placement ""

# power grid
set rail_width 0.44
set metal5_width 1.8
set metal5_pitch 37.8
set metal5_offset 8.55
set topmetal1_width 3.0
set topmetal1_pitch 75.6
set topmetal1_offset 18.9
set macro_strap_width 1.8
set macro_strap_pitch 18.9

# routing
set signal_layers Metal1-Metal5
set supply_layers {Metal1 Metal5 TopMetal1}
set pin_supply_layer TopMetal1

# scan: eight clk_core chains within one flop of each other, the clk_fabric chain apart
# 1,350 flops load in 54 us at the 25 MHz shift clock
set core_chains 8
set max_chain_length 1350
set scan_flops {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set tie_low_cell sg13g2_tielo

# placement
set placement_density 0.62
# setup slack that repair aims for at every stage, in ns
set setup_margin 0
set port_buffer sg13g2_buf_4
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_ebufn_* sg13g2_einvn_*}
# nets that get a buffer tree planned by location before repair (a port, or a reset synchronizer's output after its
# scan bypass), and the buffer cell of each tree level from the leaves up
set planned_trees {}
set planned_tree_buffers {sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16}

# clock tree: Liberty's fanout limit of 8 binds the clock nets too
set cts_cluster_size 8
# routing adds about 0.1 ns to the built skew, so the bound leaves that room under the routed target below
set cts_max_skew 0.08
set cts_leaf_buffer sg13g2_buf_4
# largest span of a leaf's sinks in um (empty: the tree builder's own)
set cts_max_diameter ""
# cells that the tree is built from (empty: the tree builder's own choice)
set cts_buffers ""
# the routed tree evened out once more within this skew in ns, by the layout hook ROUTED_CLOCK_HOOK (empty: not at all)
set routed_clock_skew ""
# registers clocked earlier than the latest by more than this spread in ns take a delay buffer on their routed leaf
# (empty: none)
set routed_leaf_spread ""
set routed_leaf_buffer sg13g2_buf_4
# leaves left with room for the flops of the wall-margin revision
set eco_leaf_size 6
set eco_leaf_gates {u_regs.u_ctrl_gate u_regs.u_detect_gate u_regs.u_window_gate}
set eco_leaf_anchor u_tracker.blob_assoc
set eco_leaf_pattern {^u_tracker\.(pre|blob_|distance)}
set hold_margin 0.1
# nominal advance of each memory's clock pin over its balanced place in the tree, in ns (empty: none)
set memory_clock_advance ""

# routed tree, judged by make check-layout on the registers' clock arrival
# skew is paid in hold buffers and in setup between units, and a spread of 0.2 ns keeps every port register inside the 300 ps of the mean that sign-off allows
set clk_core_max_skew 0.2
set clk_fabric_max_skew 0.2
# a path between the two copies of the block loses a tenth of the insertion to the 5% early and late derates, so 2.0 ns costs it 0.2 ns
set clk_core_max_insertion 2.0
set clk_fabric_max_insertion 2.0

# wall-margin revision: new cells first go to the mean of the pins that they join (the patch script's place), or to their median
set eco_place_rule mean
# a base net under this setup slack, in ns, feeds the new loads through a buffer of its own (empty: none)
set eco_isolate_slack ""
set eco_isolate_buffer sg13g2_buf_1
# 1: the new cells are sized for their placed loads by a setup repair that may change no base cell
set eco_size_new_cells 0

# wire estimates: the platform's values, or with estimate_signoff_wires sign-off's cuts and capacitance spread by corner
set estimate_signoff_wires 0
set estimate_capacitance_scale {slow 1.12 fast 0.88}

# routing: Metal2 crowds first, so it gives up most
set layer_adjustments {Metal1 0.3 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_diode sg13g2_antennanp

# the level's own choices, which override the settings above
source flow/levels/$level.tcl
