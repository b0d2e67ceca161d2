module pixel_order (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        clearing,
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic [6:0]  pix_row,
  input  logic [6:0]  pix_col,
  output logic [13:0] position,
  output logic        in_order,
  output logic        clearing_after_restart
);

  // raster position of the next pixel since the last reset or restart
  logic clear_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position      <= '0;
      clear_allowed <= 1'b0;
    end else begin
      clear_allowed <= restart | clearing;
      if (restart) begin
        position <= '0;
      end else if (pix_valid) begin
        position <= {pix_row, pix_col} + 14'd1;
      end
    end
  end

  assign in_order = (~pix_valid | ({pix_row, pix_col} == position))
                  & (~pix_sof | (pix_valid & (position == 14'd0)))
                  & ~(clearing & pix_valid);

  assign clearing_after_restart = ~clearing | clear_allowed;

endmodule
