source flow/settings.tcl
set_thread_count $threads
set handoff_dir $build_dir/handoff

# one corner a session, since with several loaded the fast view takes the slow delays
# the memories have no view at -40 C, so the fast corner takes their -55 C one
set corner $::env(HANDOFF_CORNER)
set memory_corners {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach memory $memories {
  read_liberty $kit/sg13g2_sram/lib/${memory}_[dict get $memory_corners $corner].lib
}
read_db $build_dir/route.odb

# constraints without the port drivers, which the timing model would count into every arc of the clock ports
set clock_tree_built 1
read_sdc $handoff_dir/ptk_model.sdc
set_propagated_clock [all_clocks]

# the flow's extraction rules hold one model, so every corner's SPEF has the same wires
# the kit's min, nom and max rules read three times this wire capacitance on the routed block
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff_dir/ptk_$corner.spef
read_spef $handoff_dir/ptk_$corner.spef

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ptk_$corner -cell_name ptk $handoff_dir/ptk_$corner.lib
