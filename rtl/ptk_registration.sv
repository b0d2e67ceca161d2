module ptk_registration (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              restart,
  input  logic [6:0]        cfg_row_lo,
  input  logic [6:0]        cfg_row_hi,
  input  logic [6:0]        cfg_ref_row,
  input  logic [6:0]        cfg_ref_col,
  input  logic [3:0]        cfg_range,
  input  logic              pix_valid,
  input  logic              pix_fill,
  input  logic [7:0]        pix_data,
  input  logic [6:0]        pix_row,
  input  logic [6:0]        pix_col,
  input  logic              pix_sof,
  input  logic              pix_eof,
  input  logic              pix_abort,
  output logic signed [4:0] next_dr,
  output logic signed [4:0] next_dc,
  output logic [6:0]        meniscus,
  output logic [6:0]        wall_left,
  output logic [6:0]        wall_right
);

  // input stage
  logic       in_valid;
  logic [7:0] in_data;
  logic [6:0] in_row;
  logic [6:0] in_col;
  logic       in_sof;
  logic       in_eof;
  logic       in_abort;

  // column sums, one clock gate per column; row 0 loads instead of adding,
  // which clears the profile of the previous frame
  logic [14:0] column_sum [128];
  logic [14:0] column_read;
  logic [14:0] column_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid    <= 1'b0;
      in_data     <= '0;
      in_row      <= '0;
      in_col      <= '0;
      in_sof      <= 1'b0;
      in_eof      <= 1'b0;
      in_abort    <= 1'b0;
      column_read <= '0;
    end else if (restart) begin
      in_valid    <= 1'b0;
      in_sof      <= 1'b0;
      in_eof      <= 1'b0;
    end else begin
      in_valid    <= pix_valid;
      if (pix_valid) begin
        in_data     <= pix_fill ? 8'd0 : pix_data;
        in_row      <= pix_row;
        in_col      <= pix_col;
        in_sof      <= pix_sof;
        in_eof      <= pix_eof;
        in_abort    <= pix_abort;
        column_read <= (pix_row == 7'd0) ? 15'd0 : column_sum[pix_col];
      end else begin
        in_sof      <= 1'b0;
        in_eof      <= 1'b0;
      end
    end
  end

  // a column is read one beat ahead of its update; the same column comes
  // back only 128 beats later
  assign column_next = column_read + {7'd0, in_data};

  for (genvar column = 0; column < 128; column++) begin : g_column
    logic        column_enable;
    logic        column_clk;
    logic [14:0] sum;

    assign column_enable = in_valid & (in_col == column);

    ptk_clock_gate u_gate (
      .clk         (clk),
      .enable      (column_enable),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum <= '0;
      end else begin
        sum <= column_next;
      end
    end

    assign column_sum[column] = sum;
  end

  // row sum
  logic [14:0] row_sum;
  logic [14:0] row_next;

  assign row_next = ((in_col == 7'd0) ? 15'd0 : row_sum) + {7'd0, in_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_sum <= '0;
    end else if (in_valid) begin
      row_sum <= row_next;
    end
  end

  // completed sums
  logic        done_sof;
  logic        done_eof;
  logic        column_done;
  logic [14:0] column_total;
  logic [6:0]  column_index;
  logic        row_done;
  logic [14:0] row_total;
  logic [6:0]  row_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_sof     <= 1'b0;
      done_eof     <= 1'b0;
      column_done  <= 1'b0;
      column_total <= '0;
      column_index <= '0;
      row_done     <= 1'b0;
      row_total    <= '0;
      row_index    <= '0;
    end else if (restart) begin
      done_sof     <= 1'b0;
      done_eof     <= 1'b0;
      column_done  <= 1'b0;
      row_done     <= 1'b0;
    end else begin
      done_sof    <= in_valid & in_sof;
      done_eof    <= in_valid & in_eof & ~in_abort;
      column_done <= in_valid & (in_row == 7'd127);
      row_done    <= in_valid & (in_col == 7'd127);
      if (in_valid & (in_row == 7'd127)) begin
        column_total <= column_next;
        column_index <= in_col;
      end
      if (in_valid & (in_col == 7'd127)) begin
        row_total <= row_next;
        row_index <= in_row;
      end
    end
  end

  // differences to the previous column and row
  logic [14:0] column_previous;
  logic [14:0] row_previous;
  logic [14:0] column_up;
  logic [14:0] column_down;
  logic [14:0] row_up;
  logic [14:0] row_down;
  logic        row_in_window;

  assign column_up     = column_total - column_previous;
  assign column_down   = column_previous - column_total;
  assign row_up        = row_total - row_previous;
  assign row_down      = row_previous - row_total;
  assign row_in_window = (row_index != 7'd0) & (row_index >= cfg_row_lo) & (row_index <= cfg_row_hi);

  logic        step_sof;
  logic        step_eof;
  logic        column_step_valid;
  logic [14:0] column_step;
  logic [6:0]  column_step_index;
  logic        row_step_valid;
  logic [14:0] row_step;
  logic [6:0]  row_step_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_previous   <= '0;
      row_previous      <= '0;
      step_sof          <= 1'b0;
      step_eof          <= 1'b0;
      column_step_valid <= 1'b0;
      column_step       <= '0;
      column_step_index <= '0;
      row_step_valid    <= 1'b0;
      row_step          <= '0;
      row_step_index    <= '0;
    end else if (restart) begin
      step_sof          <= 1'b0;
      step_eof          <= 1'b0;
      column_step_valid <= 1'b0;
      row_step_valid    <= 1'b0;
    end else begin
      step_sof          <= done_sof;
      step_eof          <= done_eof;
      column_step_valid <= column_done & (column_index != 7'd0);
      row_step_valid    <= row_done & row_in_window;
      if (column_done) begin
        column_previous   <= column_total;
        column_step       <= (column_total >= column_previous) ? column_up : column_down;
        column_step_index <= column_index;
      end
      if (row_done) begin
        row_previous   <= row_total;
        row_step       <= (row_total >= row_previous) ? row_up : row_down;
        row_step_index <= row_index;
      end
    end
  end

  // largest steps, ties to the lower index
  logic [14:0] left_best;
  logic [6:0]  left_column;
  logic [14:0] right_best;
  logic [6:0]  right_column;
  logic [14:0] row_best;
  logic [6:0]  row_best_index;
  logic        row_found;
  logic        frame_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_best      <= '0;
      left_column    <= '0;
      right_best     <= '0;
      right_column   <= '0;
      row_best       <= '0;
      row_best_index <= '0;
      row_found      <= 1'b0;
      frame_done     <= 1'b0;
    end else if (restart) begin
      row_found  <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      frame_done <= step_eof;
      if (column_step_valid & ~column_step_index[6]) begin
        if ((column_step_index == 7'd1) | (column_step > left_best)) begin
          left_best   <= column_step;
          left_column <= column_step_index;
        end
      end
      if (column_step_valid & column_step_index[6]) begin
        if ((column_step_index == 7'd64) | (column_step > right_best)) begin
          right_best   <= column_step;
          right_column <= column_step_index;
        end
      end
      if (row_step_valid & (~row_found | (row_step > row_best))) begin
        row_best       <= row_step;
        row_best_index <= row_step_index;
        row_found      <= 1'b1;
      end else if (step_sof) begin
        row_found <= 1'b0;
      end
    end
  end

  // offset for the next frame and positions in reference coordinates
  logic [6:0]        meniscus_row;
  logic signed [9:0] meniscus_value;
  logic signed [9:0] ref_row_value;
  logic signed [9:0] ref_col_twice;
  logic signed [9:0] left_value;
  logic signed [9:0] right_value;
  logic signed [9:0] limit;
  logic signed [9:0] row_shift;
  logic signed [9:0] column_shift_twice;
  logic signed [9:0] column_shift;
  logic signed [4:0] dr_clamped;
  logic signed [4:0] dc_clamped;
  logic signed [9:0] meniscus_reference;
  logic signed [9:0] left_reference;
  logic signed [9:0] right_reference;

  assign meniscus_row       = row_found ? row_best_index : cfg_ref_row;
  assign meniscus_value     = {3'b000, meniscus_row};
  assign ref_row_value      = {3'b000, cfg_ref_row};
  assign ref_col_twice      = {2'b00, cfg_ref_col, 1'b0};
  assign left_value         = {3'b000, left_column};
  assign right_value        = {3'b000, right_column};
  assign limit              = {6'd0, cfg_range};
  assign row_shift          = meniscus_value - ref_row_value;
  assign column_shift_twice = left_value + right_value - ref_col_twice;
  assign column_shift       = column_shift_twice >>> 1;

  always_comb begin
    if (row_shift > limit) begin
      dr_clamped = limit[4:0];
    end else if (row_shift < -limit) begin
      dr_clamped = -limit[4:0];
    end else begin
      dr_clamped = row_shift[4:0];
    end
    if (column_shift > limit) begin
      dc_clamped = limit[4:0];
    end else if (column_shift < -limit) begin
      dc_clamped = -limit[4:0];
    end else begin
      dc_clamped = column_shift[4:0];
    end
  end

  assign meniscus_reference = meniscus_value - {{5{next_dr[4]}}, next_dr};
  assign left_reference     = left_value - {{5{next_dc[4]}}, next_dc};
  assign right_reference    = right_value - {{5{next_dc[4]}}, next_dc};

  function automatic logic [6:0] clamp_position(input logic signed [9:0] value);
    if (value < 0) begin
      return 7'd0;
    end else if (value > 127) begin
      return 7'd127;
    end else begin
      return value[6:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_dr    <= '0;
      next_dc    <= '0;
      meniscus   <= '0;
      wall_left  <= '0;
      wall_right <= '0;
    end else if (restart) begin
      next_dr    <= '0;
      next_dc    <= '0;
      meniscus   <= '0;
      wall_left  <= '0;
      wall_right <= '0;
    end else if (frame_done) begin
      next_dr    <= dr_clamped;
      next_dc    <= dc_clamped;
      meniscus   <= clamp_position(meniscus_reference);
      wall_left  <= clamp_position(left_reference);
      wall_right <= clamp_position(right_reference);
    end
  end

endmodule
