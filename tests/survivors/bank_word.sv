module ptk_sram_1p_512x64 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  // These three are left undriven here. The comparison connects them after
  // flattening to the same free values in both copies (the tracked address,
  // that word's first contents and what a read of any other address returns).
  logic [8:0]  tracked_address;
  logic [63:0] first_word;
  logic [63:0] other_word;

  logic [63:0] word;
  logic        written;
  logic [63:0] current;

  assign current = written ? word : first_word;

  always_ff @(posedge clk) begin
    if (enable & ~scan_mode & write & (addr == tracked_address)) begin
      word    <= (current & ~write_mask) | (write_data & write_mask);
      written <= 1'b1;
    end
    if (enable & ~scan_mode & ~write) begin
      read_data <= (addr == tracked_address) ? current : other_word;
    end
  end

endmodule
