source flow/settings.tcl
set_thread_count $threads
set handoff_dir $::env(HANDOFF_DIR)

# one corner a session, since with several loaded the fast view takes the slow delays
# the cell views are the flow platform's copies, which sign-off times with, and the memories have no view at -40 C
set corner $::env(HANDOFF_CORNER)
set memory_corners {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C}
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach memory $memories {
  read_liberty $kit/sg13g2_sram/lib/${memory}_[dict get $memory_corners $corner].lib
}
read_db $::env(HANDOFF_LAYOUT)
read_spef $handoff_dir/ptk_$corner.spef

# constraints without the port drivers, which the timing model would count into every arc of the clock ports
set clock_tree_built 1
read_sdc $handoff_dir/ptk_model.sdc
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_checks -path_delay max -format full_clock_expanded -digits 4
report_checks -path_delay min -format full_clock_expanded -digits 4
write_timing_model -library_name ptk_$corner -cell_name ptk $handoff_dir/ptk_$corner.lib
