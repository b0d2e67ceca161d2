source flow/load.tcl
read_db $build_dir/cts.odb
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/rc.tcl
source flow/loop.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# global route, with room kept on the crowded lower layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/groute_congestion.rpt -verbose

# repair again on the routed wire estimate: hold into the memories shrinks once wires are known
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/groute_congestion.rpt

# antenna diodes where the rules need them
repair_antennas $antenna_diode
check_antennas -report_file $build_dir/groute_antennas.rpt

# reports
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_loop groute
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $build_dir/groute_timing.rpt

write_db $build_dir/groute.odb
