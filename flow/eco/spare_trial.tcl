source flow/load.tcl
read_db $build_dir/base.odb
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/rc.tcl
source flow/loop.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# the patch's connections on a copy of the routed base, timed on placement parasitics
source flow/eco/spare_edits.tcl
source $build_dir/edits.tcl
estimate_parasitics -placement
puts [format "trial: loop slack %.3f ns" [report_loop spare_trial]]

# the near-wall comparison: paths into the flag's spare flop
set flag_spare [lindex [dict filter $eco_flops key {u_tracker.blob_near_wall*}] 1]
set path [lindex [find_timing_paths -path_delay max -to [get_pins $flag_spare/D]] 0]
report_checks -path_delay max -to [get_pins $flag_spare/D] -format full_clock_expanded -digits 3 > $build_dir/comparison.rpt
puts [format "trial: comparison slack %.3f ns into %s" [sta::time_sta_ui [$path slack]] $flag_spare]

# spares left of each type, overall and in the tracker region
set total [dict create]
set left [dict create]
dict for {name entry} $spares {
  lassign $entry type group region
  foreach key [list "$type overall" "$type $region"] {
    dict incr total $key
    dict incr left $key [spare_free $name]
  }
}
foreach key [lsort [dict keys $total]] {
  lassign $key type region
  if {$region eq "other"} continue
  set word [expr {$region eq "overall" ? "overall" : "in the tracker region"}]
  puts [format "trial: spares left %s %d of %d %s" $type [dict get $left $key] [dict get $total $key] $word]
}
