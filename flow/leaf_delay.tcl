# the tree builder's wire estimates leave some routed leaves early: registers clocked earlier than the latest by more
# than routed_leaf_spread take a buffer ahead of them on their leaf, which is then placed and routed again
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set block [ord::get_db_block]
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
}
set latest [tcl::mathfunc::max {*}[lmap entry $arrivals { lindex $entry 0 }]]
set floor [expr {$latest - $routed_leaf_spread}]
set early [dict create]
foreach entry $arrivals {
  lassign $entry arrival pin
  if {$arrival >= $floor} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  dict lappend early [$net getName] $pin
}
puts [format "leaf delay: latest register at %.3f ns, %d registers on %d leaves under %.3f ns" $latest \
  [llength [concat {*}[dict values $early]]] [dict size $early] $floor]

global_route -start_incremental
set index 0
set touched {}
dict for {net_name pins} $early {
  set added [insert_buffer -buffer_cell $routed_leaf_buffer -load_pins $pins -buffer_name leaf_delay_$index \
    -net_name leaf_delay_$index]
  set buffer [$block findInst [get_full_name $added]]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend touched [[$iterm getNet] getName]
    }
  }
  lappend touched $net_name
  puts "leaf delay: leaf_delay_$index ahead of [llength $pins] registers of $net_name"
  incr index
}

# only the new buffers move while they are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match leaf_delay_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach net_name $touched {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/route_drc_leaf.rpt -verbose 1
