source flow/settings.tcl
set_thread_count 4
read_db $build_dir/route.odb

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return $other }
  }
  return ""
}

# clock buffers from the port down to each loop register
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![regexp {^u_tracker\.(claimed|valid)\\?\[} $name]} { continue }
  set path {}
  set pin [$inst findITerm CLK]
  while {[set driver [driver_of $pin]] ne ""} {
    set buffer [$driver getInst]
    lappend path [$buffer getName]
    set pin [$buffer findITerm A]
    if {$pin eq "NULL"} { break }
  }
  lassign [$inst getLocation] x y
  puts "SINK $name $x $y [lreverse $path]"
}
