module background_miter (
  input logic              rst_pin_n,
  input logic              restart,
  input logic [7:0]        cfg_threshold,
  input logic [3:0]        cfg_learn_frames,
  input logic              pixel_offered,
  input logic              pix_fill,
  input logic [7:0]        pix_data,
  input logic [6:0]        idle_row,
  input logic [6:0]        idle_col,
  input logic              sof_offered,
  input logic              pix_eof,
  input logic              pix_abort,
  input logic              pix_line_error,
  input logic              pix_stray,
  input logic signed [4:0] next_dr,
  input logic signed [4:0] next_dc
);

  // one clock, a toggle of the global step; the clock gates need both phases
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= ~clk;
  end

  // banks: one tracked word, its first contents and other reads shared by both copies
  (* anyconst, keep *) logic [8:0]   tracked_address;
  (* anyconst, keep *) logic [255:0] first_words;
  (* anyseq, keep *)   logic [255:0] other_words;

  // original and changed unit on the same inputs
  logic        clearing [2];
  logic        learning [2];
  logic        fg_valid [2];
  logic        fg_flag [2];
  logic [6:0]  fg_row [2];
  logic [6:0]  fg_col [2];
  logic [6:0]  fg_ref_row [2];
  logic [6:0]  fg_ref_col [2];
  logic        fg_sof [2];
  logic        fg_eof [2];
  logic        fg_abort [2];
  logic        fg_line_error [2];
  logic        fg_stray [2];

  ptk_background u_original (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .restart          (restart),
    .cfg_threshold    (cfg_threshold),
    .cfg_learn_frames (cfg_learn_frames),
    .pix_valid        (pix_valid),
    .pix_fill         (pix_fill),
    .pix_data         (pix_data),
    .pix_row          (pix_row),
    .pix_col          (pix_col),
    .pix_sof          (pix_sof),
    .pix_eof          (pix_eof),
    .pix_abort        (pix_abort),
    .pix_line_error   (pix_line_error),
    .pix_stray        (pix_stray),
    .next_dr          (next_dr),
    .next_dc          (next_dc),
    .clearing         (clearing[0]),
    .learning         (learning[0]),
    .fg_valid         (fg_valid[0]),
    .fg_flag          (fg_flag[0]),
    .fg_row           (fg_row[0]),
    .fg_col           (fg_col[0]),
    .fg_ref_row       (fg_ref_row[0]),
    .fg_ref_col       (fg_ref_col[0]),
    .fg_sof           (fg_sof[0]),
    .fg_eof           (fg_eof[0]),
    .fg_abort         (fg_abort[0]),
    .fg_line_error    (fg_line_error[0]),
    .fg_stray         (fg_stray[0])
  );

  ptk_background_changed u_changed (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .restart          (restart),
    .cfg_threshold    (cfg_threshold),
    .cfg_learn_frames (cfg_learn_frames),
    .pix_valid        (pix_valid),
    .pix_fill         (pix_fill),
    .pix_data         (pix_data),
    .pix_row          (pix_row),
    .pix_col          (pix_col),
    .pix_sof          (pix_sof),
    .pix_eof          (pix_eof),
    .pix_abort        (pix_abort),
    .pix_line_error   (pix_line_error),
    .pix_stray        (pix_stray),
    .next_dr          (next_dr),
    .next_dc          (next_dc),
    .clearing         (clearing[1]),
    .learning         (learning[1]),
    .fg_valid         (fg_valid[1]),
    .fg_flag          (fg_flag[1]),
    .fg_row           (fg_row[1]),
    .fg_col           (fg_col[1]),
    .fg_ref_row       (fg_ref_row[1]),
    .fg_ref_col       (fg_ref_col[1]),
    .fg_sof           (fg_sof[1]),
    .fg_eof           (fg_eof[1]),
    .fg_abort         (fg_abort[1]),
    .fg_line_error    (fg_line_error[1]),
    .fg_stray         (fg_stray[1])
  );

  // The pixel stream is built in the order that the proof on ptk_pixel_in
  // gives, so the assumption below holds by construction and the solver's
  // own simulation stays in order. Every pixel takes the next raster
  // position, a start of frame comes only at (0, 0), and no pixel comes while
  // the banks are cleared.
  logic        started = 1'b0;
  logic        rst_n;
  logic [13:0] position;
  logic        pix_valid;
  logic        pix_sof;
  logic [6:0]  pix_row;
  logic [6:0]  pix_col;

  always @($global_clock) begin
    started <= 1'b1;
  end

  assign rst_n     = rst_pin_n & started;
  assign pix_valid = pixel_offered & ~clearing[0];
`ifndef ORDER_FREE
  assign pix_sof   = sof_offered & pix_valid & (position == 14'd0);
  assign pix_row   = pix_valid ? position[13:7] : idle_row;
  assign pix_col   = pix_valid ? position[6:0] : idle_col;
`else
  assign pix_sof   = sof_offered & pix_valid;
  assign pix_row   = idle_row;
  assign pix_col   = idle_col;
`endif

  // the order itself, and the bank-1 spacing of the original
  logic in_order;
  logic clearing_after_restart;

  pixel_order u_order (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .restart                (restart),
    .clearing               (clearing[0]),
    .pix_valid              (pix_valid),
    .pix_sof                (pix_sof),
    .pix_row                (pix_row),
    .pix_col                (pix_col),
    .position               (position),
    .in_order               (in_order),
    .clearing_after_restart (clearing_after_restart)
  );

  // the two inputs are connected to bank 1 of the original after flattening
  logic spaced;

  (* keep *) bank_spacing u_spacing (
    .clk        (clk),
    .write_here (1'b0),
    .read_here  (1'b0),
    .spaced     (spaced)
  );

`ifndef ORDER_FREE
  always @* begin
    assume (in_order);
    assume (spaced);
  end
`endif

  // Relation between the two copies. Its inputs other than the address are
  // connected after flattening and left open here, because a constant tie
  // was seen to take over a net that connect -set drove.
  (* keep *) background_invariant u_invariant (
    .original_pipeline     (),
    .original_parked       (),
    .original_reads        (),
    .changed_pipeline      (),
    .changed_parked        (),
    .changed_reads         (),
    .original_held_valid   (),
    .original_held_address (),
    .original_held_mask    (),
    .original_held_word    (),
    .changed_held_valid    (),
    .changed_held_address  (),
    .changed_held_mask     (),
    .changed_held_word     (),
    .tracked_address       (tracked_address),
    .tracked_written       (),
    .tracked_word          (),
    .write_last            (),
    .write_before          (),
    .read_last             (),
    .clearing              (clearing[0]),
    .pipeline_busy         ()
  );

  // every output in every step, and the clearing that the pixel proof assumes
  always @* begin
    if (started) begin
      assert (clearing[0] == clearing[1]);
      assert (learning[0] == learning[1]);
      assert (fg_valid[0] == fg_valid[1]);
      assert (fg_flag[0] == fg_flag[1]);
      assert (fg_row[0] == fg_row[1]);
      assert (fg_col[0] == fg_col[1]);
      assert (fg_ref_row[0] == fg_ref_row[1]);
      assert (fg_ref_col[0] == fg_ref_col[1]);
      assert (fg_sof[0] == fg_sof[1]);
      assert (fg_eof[0] == fg_eof[1]);
      assert (fg_abort[0] == fg_abort[1]);
      assert (fg_line_error[0] == fg_line_error[1]);
      assert (fg_stray[0] == fg_stray[1]);
      assert (clearing_after_restart);
    end
  end

endmodule
