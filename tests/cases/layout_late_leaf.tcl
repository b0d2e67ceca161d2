# three delay cells in front of one leaf of each clock, so that its registers arrive late
foreach clock_name {clk_core clk_fabric} {
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} break
  }
  set clock_pin [sta::sta_to_db_pin $pin]
  puts "late leaf: [[$clock_pin getNet] getName] with [llength [[$clock_pin getNet] getITerms]] pins"
  for {set stage 0} {$stage < 3} {incr stage} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets [[$clock_pin getNet] getName]] -buffer_name late_leaf_${clock_name}_$stage -net_name late_leaf_${clock_name}_$stage
  }
}
