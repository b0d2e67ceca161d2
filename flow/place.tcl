source flow/load.tcl
read_db $build_dir/floorplan.odb
read_sdc $sdc_file
source flow/rc.tcl
source flow/loop.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# a first placement gives the chain order, and the places of the spare groups where the level has them
global_placement -density $placement_density
# SPARE_CELLS=0 builds the level without them, to measure what they cost
if {[info exists spare_masters] && !([info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) eq "0")} {
  source flow/spares.tcl
}
source flow/scan_stitch.tcl

# timing-driven placement with the chains in, then trees for scan enable, resets and wide nets
global_placement -timing_driven -density $placement_density
if {[info procs finish_spares] ne ""} {
  place_loop_spares
  # single driver spares before the tap cluster, which would take the room beside those drivers
  if {[info exists spare_tap_driver_spares]} {
    place_driver_spares
  }
  if {[info exists spare_tap_spares]} {
    place_tap_spares
  }
  finish_spares
}

# a buffer at every port that switches, which repairs then keep
buffer_ports
# buffer_ports passes over some inputs (rst_fabric_n among them), which get theirs here
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk_core clk_fabric}} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -buffer_name [$bterm getName]_buffer -net_name [$bterm getName]_buffered
  puts "place: buffer added on input [$bterm getName]"
}
# the resets drive only a few pins at first, and later repairs would take their port buffers out again
foreach port {rst_core_n rst_fabric_n} {
  set_dont_touch [[[lindex [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] 0] getInst] getName]
}

# planned buffer trees where the level asks for them, in place of the chains that repair would build
if {[llength $planned_trees]} {
  source flow/buffer_tree.tcl
  foreach name $planned_trees {
    buffer_tree $name $planned_tree_buffers
  }
}

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_loop place
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build_dir/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/place_drv.rpt
check_setup -verbose > $build_dir/place_check_setup.rpt

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
