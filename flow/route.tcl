source flow/load.tcl
read_db $build_dir/groute.odb
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/rc.tcl
source flow/loop.tcl
set_routing_layers -signal $signal_layers

# detailed route on the global route's guides
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1

# where the level asks for it, early routed leaves take a delay buffer
if {$routed_leaf_spread ne ""} {
  source flow/leaf_delay.tcl
}

# where the level asks for it, the routed clock tree is evened out within routed_clock_skew by the layout tool's own hook,
# rerouted and extracted, before fill; a level that asks for it without the hook stops here
if {$routed_clock_skew ne ""} {
  if {![info exists ::env(ROUTED_CLOCK_HOOK)] || ![file exists $::env(ROUTED_CLOCK_HOOK)]} {
    error "routed_clock_skew is set to $routed_clock_skew but ROUTED_CLOCK_HOOK names no file"
  }
  source $::env(ROUTED_CLOCK_HOOK)
}

# plain fill, since decap cells break the kit's Metal1 spacing
filler_placement $fill_cells
global_connect
check_placement -verbose

# reports on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_loop route
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build_dir/route_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $build_dir/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/route_drv.rpt

write_db $build_dir/route.odb
write_def $build_dir/route.def
write_verilog $build_dir/route.v
