# association loop: u_tracker's claimed and valid back to themselves, held to half the period at every stage
proc report_loop {stage} {
  global build_dir core_period
  set loop_from [get_pins {u_tracker.claimed*/CLK u_tracker.valid*/CLK}]
  set loop_to [get_pins {u_tracker.claimed*/D u_tracker.valid*/D}]
  report_checks -path_delay max -from $loop_from -to $loop_to -format full_clock_expanded -digits 3 > $build_dir/${stage}_loop.rpt
  set path [lindex [find_timing_paths -path_delay max -from $loop_from -to $loop_to] 0]
  set slack [$path slack]
  # arrival and required time both count from the launching edge, clock latency included
  puts [format "loop: %s, worst claimed/valid path arrives at %.3f ns, required %.3f ns, slack %.3f ns against the %.3f ns bound" \
    $stage [sta::time_sta_ui [$path arrival]] [sta::time_sta_ui [$path required]] [sta::time_sta_ui $slack] [expr {$core_period / 2.0}]]
  return [sta::time_sta_ui $slack]
}
