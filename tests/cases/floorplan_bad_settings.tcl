# inputs
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ptk"}]
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set sdc_file constraints/func.sdc
set threads 8

# floorplan
set site CoreSite
set utilization 0.52
set aspect 1.6
set macro_halo 10.0
set macro_spacing 40.0
set list_channel 80.0
set pin_hor_layer Metal3
set pin_ver_layer Metal4
set pin_edge_clearance 20.0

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

# scan
set core_chains 6
set max_chain_length 1351
set scan_flops {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set tie_low_cell sg13g2_tielo

# placement
set placement_density 0.62
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_ebufn_* sg13g2_einvn_*}
