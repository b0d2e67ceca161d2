source flow/settings.tcl
set_thread_count $threads
set corner $::env(HANDOFF_CORNER)

# the routed DEF on fresh views, so that each cut layer has the technology LEF's resistance per cut
# and not the tenth of it that the flow's set_layer_rc leaves in the layout database
read_lef $tech_lef
read_lef $cell_lef
foreach memory $memories {
  read_lef $kit/sg13g2_sram/lef/$memory.lef
}
read_def $::env(HANDOFF_DEF)
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts "via resistance: [$layer getName] [$layer getResistance] ohm"
  }
}

# the kit's nominal rules, spread by corner as sign-off spreads them: wire capacitance 12% up at the slow
# corner and 12% down at the fast one, resistance nominal at every corner
set wire_capacitance_scale {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}
set scale [dict get $wire_capacitance_scale $corner]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
puts "wire capacitance: $corner x $scale"
write_spef $::env(HANDOFF_DIR)/ptk_$corner.spef
