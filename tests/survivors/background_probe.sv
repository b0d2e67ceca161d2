module background_probe (
  input logic        clk,
  input logic        restart,
  input logic        clearing,
  input logic        enable,
  input logic        write,
  input logic [8:0]  address,
  input logic [63:0] data,
  input logic [63:0] mask,
  input logic        write_here,
  input logic        read_here,
  input logic        held_valid,
  input logic [8:0]  write_address
);

  logic [63:0] contents [512];
  int          log_file = 0;
  string       log_name;
  longint      step = 0;
  longint      last_write = -1000000;
  longint      writes = 0;
  longint      reads = 0;
  longint      write_gap = 1000000;
  longint      read_after_write = 1000000;
  longint      same_word_read = 1000000;
  longint      restart_after_write = 1000000;
  longint      copies_stalled = 0;
  longint      copies_throttled = 0;
  logic [8:0]  last_write_address = '0;
  logic        copy_next = 1'b0;

  initial begin
    for (int i = 0; i < 512; i++) contents[i] = '0;
    if ($value$plusargs("probe=%s", log_name)) log_file = $fopen(log_name, "w");
  end

  // the cycle after a direct write is the one in which the changed unit writes its copy
  always @(posedge clk) begin
    step <= step + 1;
    if (copy_next) begin
      if (ptk_tb.dut.s_axis_tvalid & ~ptk_tb.dut.s_axis_tready) copies_stalled++;
      if (ptk_tb.dut.throttle) copies_throttled++;
    end
    copy_next = write_here & ~read_here & ~held_valid & ~clearing;
    if (restart && step - last_write < restart_after_write) restart_after_write = step - last_write;
    if (enable & ~write) begin
      reads++;
      if (log_file != 0) $fdisplay(log_file, "R %0d %h %h", step, address, contents[address]);
      if (step - last_write < read_after_write) read_after_write = step - last_write;
      if (address == last_write_address && step - last_write < same_word_read) same_word_read = step - last_write;
    end
    if (enable & write) begin
      for (int b = 0; b < 64; b++) if (mask[b]) contents[address][b] = data[b];
    end
    if (write_here & ~clearing) begin
      writes++;
      if (step - last_write < write_gap) write_gap = step - last_write;
      last_write = step;
      last_write_address = write_address;
    end
  end

  final begin
    $display("PROBE writes %0d reads %0d write_gap %0d read_after_write %0d same_word_read %0d restart_after_write %0d copies_stalled %0d copies_throttled %0d",
             writes, reads, write_gap, read_after_write, same_word_read, restart_after_write, copies_stalled, copies_throttled);
    if (log_file != 0) $fclose(log_file);
  end

endmodule

bind ptk_background background_probe u_probe (
  .clk           (clk),
  .restart       (restart),
  .clearing      (clearing),
  .enable        (g_bank[1].memory_enable),
  .write         (g_bank[1].memory_write),
  .address       (g_bank[1].memory_address),
  .data          (g_bank[1].memory_data),
  .mask          (g_bank[1].memory_mask),
  .write_here    (g_bank[1].write_here),
  .read_here     (g_bank[1].read_here),
  .held_valid    (g_bank[1].held_valid),
  .write_address (assembly_address)
);
