source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach memory $memories {
  read_lef $kit/sg13g2_sram/lef/$memory.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory $memories {
  read_liberty $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
}
