# gatesyn script: gatesyn tools/synth.tcl OUT_DIR SDC FILES..
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

set_thread_count 8

# libraries, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# scan flops come in after the floorplan, clock gates only where the RTL puts them
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
  sg13g2_dlygate* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_fill_* sg13g2_decap_* sg13g2_dfrbp_2}

# a netlist mapped onto the spare types alone (SYNTH_CELL_TYPES: cell families such as nand2 or a21oi), from which a
# metal-only revision takes its patch: every other logic cell of the library is not used
if {[info exists ::env(SYNTH_CELL_TYPES)] && $::env(SYNTH_CELL_TYPES) ne ""} {
  set liberty [open $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  set barred {}
  foreach {- name family} [regexp -all -inline {cell\s*\(\s*"?(sg13g2_([a-z0-9]+?)(?:_[0-9]+)?)"?\s*\)} [read $liberty]] {
    if {$family ni $::env(SYNTH_CELL_TYPES) && ![regexp {^(dfrbp|dfrbpq|sdfrbp|sdfrbpq|tiehi|tielo|lgcp|slgcp)$} $family]} {
      lappend barred $name
    }
  }
  close $liberty
  set_dont_use $barred
  puts "synthesis: mapped onto [join $::env(SYNTH_CELL_TYPES) {, }]; [llength $barred] cells barred"
}

# registers stay as the RTL names them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}

# for the count by unit, the units stay apart and cells take their instance's name
set by_unit [expr {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)}]
if {$by_unit} {
  set_keep_hierarchy ptk_pixel_in ptk_registration ptk_background ptk_labeler ptk_tracker ptk_track_out ptk_history ptk_regs ptk_ahb_bridge ptk_reset_sync
}

read_rtl -top ptk {*}$rtl_files

# the wall columns and the blob box stay in the A2 stage for the wall-margin revision, though the base reads neither
set_dont_touch [get_nets {u_tracker.wall_left* u_tracker.wall_right* u_tracker.blob_cmin* u_tracker.blob_cmax* u_tracker.blob_rmin* u_tracker.blob_rmax*}]
read_sdc -read_dir /opt/signoff $sdc_file

if {$by_unit} {
  synthesize -effort medium
  report_cell_usage > $out_dir/synth_cells.rpt
  write_netlist -flat -paths $out_dir/synth_by_unit.v
  exit
}

synthesize -effort medium -stages $out_dir/stages
report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/synth_cells.rpt
report_checks -path_count 5 > $out_dir/synth_timing.rpt
write_netlist $out_dir/synth.v
write_register_record $out_dir/synth_registers.tsv
