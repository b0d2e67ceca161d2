module bank_spacing (
  input  logic clk,
  input  logic write_here,
  input  logic read_here,
  output logic spaced
);

  // a bank write is followed by neither a write in the next cycle, nor by a
  // prefetch and then a write in the two cycles after it; prefetches are never
  // in successive cycles
  logic write_last = 1'b0;
  logic write_before = 1'b0;
  logic read_last = 1'b0;

  always @(posedge clk) begin
    write_last   <= write_here;
    write_before <= write_last;
    read_last    <= read_here;
  end

  assign spaced = ~(write_last & write_here) & ~(write_before & read_last & write_here) & ~(read_last & read_here);

endmodule
