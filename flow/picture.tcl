source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach memory $memories {
  read_lef $kit/sg13g2_sram/lef/$memory.lef
}
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
read_def $build_dir/$stage.def
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution 5 $::env(PICTURE_FILE)
