source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach memory $memories {
  read_lef $kit/sg13g2_sram/lef/$memory.lef
}

# slow corner for setup, fast for hold
define_corners slow fast
read_liberty -corner slow $cell_liberty_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cell_liberty_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach memory $memories {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${memory}_fast_1p32V_m55C.lib
}
