source flow/load.tcl
read_db $build_dir/route.odb
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/rc.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# setup slack and latest arrival at the driver of every signal net, which tell the spare assignment how late each net
# arrives and how much room its base paths keep
set block [ord::get_db_block]
set out [open $::env(SLACK_FILE) w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set pin [get_pins [$driver getName]]
  set slack [get_property $pin slack_max]
  set arrival [get_property $pin arrival_max]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6 || $arrival eq "" || abs($arrival) > 1e6} continue
  puts $out "[$net getName]\t[format %.3f $slack]\t[format %.3f $arrival]"
}
close $out
