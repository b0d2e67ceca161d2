module pixel_check (
  input logic       clk,
  input logic       rst_n,
  input logic       run,
  input logic       restart,
  input logic       clearing,
  input logic       throttle,
  input logic       list_release,
  input logic [7:0] s_axis_tdata,
  input logic       s_axis_tvalid,
  input logic       s_axis_tuser,
  input logic       s_axis_tlast
);

  logic        s_axis_tready;
  logic        pix_valid;
  logic        pix_fill;
  logic [7:0]  pix_data;
  logic [6:0]  pix_row;
  logic [6:0]  pix_col;
  logic        pix_sof;
  logic        pix_eof;
  logic        pix_abort;
  logic        pix_line_error;
  logic        pix_stray;
  logic [15:0] frame_count;

  ptk_pixel_in u_pixel_in (
    .clk            (clk),
    .rst_n          (rst_n),
    .run            (run),
    .restart        (restart),
    .clearing       (clearing),
    .throttle       (throttle),
    .list_release   (list_release),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .pix_valid      (pix_valid),
    .pix_fill       (pix_fill),
    .pix_data       (pix_data),
    .pix_row        (pix_row),
    .pix_col        (pix_col),
    .pix_sof        (pix_sof),
    .pix_eof        (pix_eof),
    .pix_abort      (pix_abort),
    .pix_line_error (pix_line_error),
    .pix_stray      (pix_stray),
    .frame_count    (frame_count)
  );

  logic [13:0] position;
  logic        in_order;
  logic        clearing_after_restart;

  pixel_order u_order (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .restart                (restart),
    .clearing               (clearing),
    .pix_valid              (pix_valid),
    .pix_sof                (pix_sof),
    .pix_row                (pix_row),
    .pix_col                (pix_col),
    .position               (position),
    .in_order               (in_order),
    .clearing_after_restart (clearing_after_restart)
  );

  // the core reset is asserted in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (clearing_after_restart);
    if (started) begin
      assert (in_order);
    end
  end

endmodule
