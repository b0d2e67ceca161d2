module ptk_pixel_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        restart,
  input  logic        clearing,
  input  logic        throttle,
  input  logic        list_release,
  input  logic [7:0]  s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic        pix_valid,
  output logic        pix_fill,
  output logic [7:0]  pix_data,
  output logic [6:0]  pix_row,
  output logic [6:0]  pix_col,
  output logic        pix_sof,
  output logic        pix_eof,
  output logic        pix_abort,
  output logic        pix_line_error,
  output logic        pix_stray,
  output logic [15:0] frame_count
);

  // port capture, nothing between pin and register
  logic [7:0] capture_data;
  logic       capture_valid;
  logic       capture_user;
  logic       capture_last;
  logic       ready_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_data  <= '0;
      capture_valid <= 1'b0;
      capture_user  <= 1'b0;
      capture_last  <= 1'b0;
    end else begin
      capture_data  <= s_axis_tdata;
      capture_valid <= s_axis_tvalid;
      capture_user  <= s_axis_tuser;
      capture_last  <= s_axis_tlast;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= s_axis_tready & ~restart;
    end
  end

  logic beat_in;

  assign beat_in = capture_valid & ready_seen;

  // skid buffer
  logic [9:0] skid_entry [2];
  logic [1:0] skid_count;
  logic [9:0] capture_entry;

  assign capture_entry = {capture_last, capture_user, capture_data};

  logic       head_valid;
  logic [9:0] head_entry;
  logic [7:0] head_data;
  logic       head_user;
  logic       head_last;

  assign head_valid = (skid_count != 2'd0) | beat_in;
  assign head_entry = (skid_count != 2'd0) ? skid_entry[0] : capture_entry;
  assign head_data  = head_entry[7:0];
  assign head_user  = head_entry[8];
  assign head_last  = head_entry[9];

  // frame state
  logic [6:0] row;
  logic [6:0] col;
  logic       in_frame;
  logic       filling;
  logic [1:0] in_flight;
  logic       stray_pending;
  logic       frame_stray;
  logic       frame_line_error;

  logic advance;
  logic fill_step;
  logic accept_sof;
  logic accept_pixel;
  logic discard_stray;
  logic consume;
  logic emit;
  logic last_position;
  logic line_error_here;

  assign advance       = run & ~throttle;
  assign fill_step     = advance & (filling | (head_valid & head_user & in_frame));
  assign accept_sof    = advance & ~filling & head_valid & head_user & ~in_frame & (in_flight != 2'd2);
  assign accept_pixel  = advance & ~filling & head_valid & ~head_user & in_frame;
  assign discard_stray = advance & ~filling & head_valid & ~head_user & ~in_frame;
  assign consume       = accept_sof | accept_pixel | discard_stray;
  assign emit          = fill_step | accept_sof | accept_pixel;

  assign last_position   = (row == 7'd127) & (col == 7'd127);
  assign line_error_here = head_last ^ (col == 7'd127);

  // skid buffer update
  logic       pop;
  logic       push;
  logic [1:0] count_after_pop;
  logic [1:0] skid_count_next;

  assign pop             = consume & (skid_count != 2'd0);
  assign push            = beat_in & ~(consume & (skid_count == 2'd0));
  assign count_after_pop = skid_count - {1'b0, pop};
  assign skid_count_next = count_after_pop + {1'b0, push};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= '0;
    end else if (restart) begin
      skid_count <= '0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_entry[0] <= '0;
      skid_entry[1] <= '0;
    end else begin
      if (push & (count_after_pop == 2'd0)) begin
        skid_entry[0] <= capture_entry;
      end else if (pop) begin
        skid_entry[0] <= skid_entry[1];
      end
      if (push & (count_after_pop == 2'd1)) begin
        skid_entry[1] <= capture_entry;
      end
    end
  end

  // ready one cycle ahead; it rises only with the skid buffer empty, so the
  // two beats that can follow a stall always find room
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= run & ~restart & ~clearing & ~throttle & (skid_count_next == 2'd0);
    end
  end

  // position and frame flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row              <= '0;
      col              <= '0;
      in_frame         <= 1'b0;
      filling          <= 1'b0;
      frame_line_error <= 1'b0;
      frame_stray      <= 1'b0;
      stray_pending    <= 1'b0;
    end else if (restart) begin
      row              <= '0;
      col              <= '0;
      in_frame         <= 1'b0;
      filling          <= 1'b0;
      frame_line_error <= 1'b0;
      frame_stray      <= 1'b0;
      stray_pending    <= 1'b0;
    end else begin
      if (emit) begin
        col      <= col + 7'd1;
        row      <= (col == 7'd127) ? row + 7'd1 : row;
        in_frame <= ~last_position;
        filling  <= fill_step & ~last_position;
      end
      if (accept_sof) begin
        frame_line_error <= line_error_here;
        frame_stray      <= stray_pending;
      end else if (accept_pixel) begin
        frame_line_error <= frame_line_error | line_error_here;
      end
      if (discard_stray) begin
        stray_pending <= 1'b1;
      end else if (accept_sof) begin
        stray_pending <= 1'b0;
      end
    end
  end

  // frames in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (restart) begin
      in_flight <= '0;
    end else if (accept_sof & ~list_release) begin
      in_flight <= in_flight + 2'd1;
    end else if (~accept_sof & list_release & (in_flight != 2'd0)) begin
      in_flight <= in_flight - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (restart) begin
      frame_count <= '0;
    end else if (accept_sof) begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // pixel stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_fill  <= 1'b0;
      pix_sof   <= 1'b0;
      pix_eof   <= 1'b0;
    end else if (restart) begin
      pix_valid <= 1'b0;
      pix_fill  <= 1'b0;
      pix_sof   <= 1'b0;
      pix_eof   <= 1'b0;
    end else begin
      pix_valid <= emit;
      pix_fill  <= fill_step;
      pix_sof   <= accept_sof;
      pix_eof   <= emit & last_position;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_data       <= '0;
      pix_row        <= '0;
      pix_col        <= '0;
      pix_abort      <= 1'b0;
      pix_line_error <= 1'b0;
      pix_stray      <= 1'b0;
    end else if (emit) begin
      pix_data       <= fill_step ? 8'd0 : head_data;
      pix_row        <= row;
      pix_col        <= col;
      pix_abort      <= last_position & fill_step;
      pix_line_error <= last_position & (fill_step ? frame_line_error : frame_line_error | line_error_here);
      pix_stray      <= last_position & frame_stray;
    end
  end

endmodule
