source flow/load.tcl
read_db $build_dir/route.odb
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/rc.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# setup slack at the driver of every signal net, which the spare assignment reads as how late the net arrives
set block [ord::get_db_block]
set out [open $::env(SLACK_FILE) w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set slack [get_property [get_pins [$driver getName]] slack_max]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} continue
  puts $out "[$net getName]\t[format %.3f $slack]"
}
close $out
