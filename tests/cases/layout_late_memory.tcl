# three delay cells in front of the history memory's clock pin, so that it arrives after the registers
set clock_pin [get_pins u_history.u_memory.u_macro/A_CLK]
for {set stage 0} {$stage < 3} {incr stage} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $clock_pin -buffer_name late_memory_$stage -net_name late_memory_$stage
}
puts "late memory: [get_full_name $clock_pin] behind three delay cells"
