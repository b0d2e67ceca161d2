module ptk_sram_2p_256x16 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [15:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [15:0] write_data
);

  // port A reads, port B writes; both held off in test, and each port's enable held low while it is idle
  logic read_memory_enable;
  logic write_memory_enable;
  logic [15:0] unused_write_port_data;

  assign read_memory_enable = read_enable & ~scan_mode;
  assign write_memory_enable = write_enable & ~scan_mode;

  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_memory_enable),
    .A_WEN       (1'b0),
    .A_REN       (read_memory_enable),
    .A_ADDR      (read_addr),
    .A_DIN       ('0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ('0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (clk),
    .B_MEN       (write_memory_enable),
    .B_WEN       (write_memory_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_write_port_data),
    .B_BM        ('1),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

endmodule
