# level ptk_133, the 133.3 MHz grade: its own choices over flow/settings.tcl; the released grade's layout reads none of them

# the stages read the cell Liberty revision that sign-off reads, so that repair works on the paths that sign-off sees
set cell_liberty_dir $platform/lib

# the released level's signal pins, so that a chip can take either grade in the same place
set pin_placement flow/pins_released.tcl

# repair estimates wires as sign-off extracts them, so that the wire-heavy paths from the labeler to the tracker are not 0.12 ns short
set estimate_signoff_wires 1

# the core reset and scan_en get planned trees, because repair's chains on them run 24 and 23 buffers deep and take
# 5.4 and 5.8 ns at placement; rst_fabric (43 pins at 60 MHz) and scan_mode (six pins, one an inverter) stay with repair
set planned_trees {u_reset_core scan_en}

# repair aims 0.15 ns past zero, so that the revision's patch finds room on the labeler-to-tracker paths and the loop
set setup_margin 0.15

# clock tree: on the netlist with the port repairs the builder kept to the families of sg13g2_buf_1, which by its own
# count adds 20% to the latency, and the routed registers arrived at 1.839 to 2.064 ns against a spread of 0.20 and an
# insertion of 2.0 ns; the buffer and inverter families of the released grade's tree (flow/levels/ptk.tcl)
set cts_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4
  sg13g2_inv_8 sg13g2_inv_16}

# the memory reads set the floor at 7.5 ns: each memory's clock pin goes about 0.15 ns up its branch, paid from the paths into it
set memory_clock_advance 0.15

# the revision's new cells at the median of their nets, so that the association loop keeps its gates together,
# and a base net that the patch loads gets a buffer before the new loads where its slack falls under 0.3 ns
set eco_place_rule median
set eco_isolate_slack 0.3
# the isolating buffer stands beside the base net's driver and drives the wire to the new loads, which the median puts up to
# 320 um away (about 65 fF at 0.2 fF/um): it starts as sg13g2_buf_4, which drives that in about 0.15 ns where sg13g2_buf_1
# takes about 0.45, and the sizing of the new cells below may change it; placed among the loads, a buf_1 left
# sg13g2_o21ai_1 _36543_ driving 86 fF with a 1.30 ns slew, and the labeler-to-tracker path missed by 0.430 ns at sign-off
set eco_isolate_buffer sg13g2_buf_4
# the patch's own cells come from synthesis at their smallest sizes: on the gated RTL the new register wall_margin[1]
# (sg13g2_sdfrbpq_1) drives 223 fF with a 1.40 ns slew, and an xnor2_1 and a nand2_1 of the near-wall comparison 85 fF
# each, and its path into blob_near_wall missed by 0.058 ns at sign-off; a setup repair sizes the new cells alone
set eco_size_new_cells 1

# routed leaves that come early take a buffer: the tree builder's wire estimates left the routed registers 1.644 to
# 1.872 ns apart, 0.228 ns against 0.20, with 295 registers on 40 leaves under 1.692 ns; the layout tool's routed repair
# evened them but took the memories' advance with it and the latest register to 2.13 ns against 2.0
set routed_leaf_spread 0.18
