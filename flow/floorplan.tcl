source flow/load.tcl

read_verilog $build_dir/synth.v
link_design ptk
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# synthesis buffers are placed blind, so repair rebuilds them once cells have places
remove_buffers

# outline from the measured netlist (scripts/outline.py)
source $build_dir/outline.tcl
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# tracks on the cells' own grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
set_routing_layers -signal $signal_layers

source flow/macros.tcl
# a level that must fit the released level's place keeps its pins exactly, rather than placing them by its own netlist
if {$pin_placement ne ""} {
  source $pin_placement
} else {
  source flow/pins.tcl
}
source flow/scan_swap.tcl
source flow/pdn.tcl

report_design_area
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
