module ptk_background (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              scan_mode,
  input  logic              restart,
  input  logic [7:0]        cfg_threshold,
  input  logic [3:0]        cfg_learn_frames,
  input  logic              pix_valid,
  input  logic              pix_fill,
  input  logic [7:0]        pix_data,
  input  logic [6:0]        pix_row,
  input  logic [6:0]        pix_col,
  input  logic              pix_sof,
  input  logic              pix_eof,
  input  logic              pix_abort,
  input  logic              pix_line_error,
  input  logic              pix_stray,
  input  logic signed [4:0] next_dr,
  input  logic signed [4:0] next_dc,
  output logic              clearing,
  output logic              learning,
  output logic              fg_valid,
  output logic              fg_flag,
  output logic [6:0]        fg_row,
  output logic [6:0]        fg_col,
  output logic [6:0]        fg_ref_row,
  output logic [6:0]        fg_ref_col,
  output logic              fg_sof,
  output logic              fg_eof,
  output logic              fg_abort,
  output logic              fg_line_error,
  output logic              fg_stray
);

  localparam int DELAY = 8;

  // pixel delay, so that the offset of the previous frame is final before
  // the first prefetch of the next one
  typedef struct packed {
    logic       valid;
    logic       fill;
    logic [7:0] data;
    logic [6:0] row;
    logic [6:0] col;
    logic       sof;
    logic       eof;
    logic       aborted;
    logic       line_error;
    logic       stray;
  } pixel_t;

  pixel_t delay_line [DELAY];
  pixel_t delay_in;
  pixel_t mapped;

  assign delay_in = '{pix_valid, pix_fill, pix_data, pix_row, pix_col, pix_sof, pix_eof, pix_abort, pix_line_error, pix_stray};
  assign mapped   = delay_line[DELAY-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < DELAY; stage++) begin
        delay_line[stage] <= '0;
      end
    end else if (restart) begin
      for (int stage = 0; stage < DELAY; stage++) begin
        delay_line[stage] <= '0;
      end
    end else begin
      delay_line[0] <= delay_in;
      for (int stage = 1; stage < DELAY; stage++) begin
        delay_line[stage] <= delay_line[stage-1];
      end
    end
  end

  // offset of the frame, switched as its start of frame enters the mapping stage
  logic signed [4:0] offset_dr;
  logic signed [4:0] offset_dc;
  logic              sof_entering;

  assign sof_entering = delay_line[DELAY-2].valid & delay_line[DELAY-2].sof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_dr <= '0;
      offset_dc <= '0;
    end else if (restart) begin
      offset_dr <= '0;
      offset_dc <= '0;
    end else if (sof_entering) begin
      offset_dr <= next_dr;
      offset_dc <= next_dc;
    end
  end

  // mapping to reference coordinates
  logic signed [8:0] row_value;
  logic signed [8:0] col_value;
  logic signed [8:0] ref_row_value;
  logic signed [8:0] ref_col_value;
  logic              map_inside;
  logic              map_first;
  logic              map_last;

  assign row_value     = {2'b00, mapped.row};
  assign col_value     = {2'b00, mapped.col};
  assign ref_row_value = row_value - {{4{offset_dr[4]}}, offset_dr};
  assign ref_col_value = col_value - {{4{offset_dc[4]}}, offset_dc};
  assign map_inside    = (ref_row_value[8:7] == 2'b00) & (ref_col_value[8:7] == 2'b00);
  assign map_first     = map_inside & ((ref_col_value[2:0] == 3'd0) | (mapped.col == 7'd0));
  assign map_last      = map_inside & ((ref_col_value[2:0] == 3'd7) | (mapped.col == 7'd127));

  // pipeline from mapping to update: request, access, capture, select, step
  typedef struct packed {
    logic       valid;
    logic       real_pixel;
    logic       in_window;
    logic       first;
    logic       last;
    logic [7:0] data;
    logic [6:0] row;
    logic [6:0] col;
    logic [6:0] ref_row;
    logic [6:0] ref_col;
    logic       sof;
    logic       eof;
    logic       aborted;
    logic       line_error;
    logic       stray;
  } beat_t;

  beat_t request_beat;
  beat_t access_beat;
  beat_t select_beat;
  beat_t step_beat;
  beat_t update_beat;
  beat_t map_beat;

  assign map_beat.valid      = mapped.valid;
  assign map_beat.real_pixel = mapped.valid & ~mapped.fill;
  assign map_beat.in_window  = mapped.valid & map_inside;
  assign map_beat.first      = mapped.valid & map_first;
  assign map_beat.last       = mapped.valid & map_last;
  assign map_beat.data       = mapped.data;
  assign map_beat.row        = mapped.row;
  assign map_beat.col        = mapped.col;
  assign map_beat.ref_row    = ref_row_value[6:0];
  assign map_beat.ref_col    = ref_col_value[6:0];
  assign map_beat.sof        = mapped.valid & mapped.sof;
  assign map_beat.eof        = mapped.valid & mapped.eof;
  assign map_beat.aborted    = mapped.aborted;
  assign map_beat.line_error = mapped.line_error;
  assign map_beat.stray      = mapped.stray;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_beat <= '0;
      access_beat  <= '0;
      select_beat  <= '0;
      step_beat    <= '0;
    end else if (restart) begin
      request_beat <= '0;
      access_beat  <= '0;
      select_beat  <= '0;
      step_beat    <= '0;
    end else begin
      request_beat <= map_beat;
      access_beat  <= request_beat;
      select_beat  <= access_beat;
      step_beat    <= select_beat;
    end
  end

  // learning frames: fewer than cfg_learn_frames complete frames before them
  logic [3:0] complete_frames;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_frames <= '0;
    end else if (restart) begin
      complete_frames <= '0;
    end else if (map_beat.eof & ~mapped.aborted & (complete_frames != 4'd15)) begin
      complete_frames <= complete_frames + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      learning <= 1'b0;
    end else if (restart) begin
      learning <= 1'b0;
    end else if (select_beat.sof) begin
      learning <= complete_frames < cfg_learn_frames;
    end
  end

  // bank clearing after restart
  logic [8:0] clear_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing      <= 1'b0;
      clear_address <= '0;
    end else if (restart) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clearing      <= clear_address != 9'd511;
      clear_address <= clear_address + 9'd1;
    end
  end

  // word assembly
  logic [7:0] assembly_byte [8];
  logic [7:0] assembly_mask;
  logic [8:0] assembly_address;
  logic [1:0] assembly_bank;
  logic       assembly_write;

  // banks
  logic        request_read;
  logic [8:0]  request_address;
  logic [1:0]  request_bank;
  logic [63:0] assembly_word;
  logic [63:0] read_word [4];

  assign request_read    = request_beat.first & request_beat.real_pixel;
  assign request_address = {request_beat.ref_row, request_beat.ref_col[6:5]};
  assign request_bank    = request_beat.ref_col[4:3];

  for (genvar position = 0; position < 8; position++) begin : g_assembly_word
    assign assembly_word[8*position +: 8] = assembly_byte[position];
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic        read_here;
    logic        write_here;
    logic        held_valid;
    logic [8:0]  held_address;
    logic [7:0]  held_mask;
    logic [63:0] held_word;
    logic        hold;
    logic        hold_clk;
    logic        memory_enable;
    logic        memory_write;
    logic [8:0]  memory_address;
    logic [63:0] memory_data;
    logic [63:0] memory_mask;
    logic [7:0]  byte_mask;
    logic [63:0] macro_data;
    logic        read_done;
    logic        capture_clk;
    logic [63:0] captured_word;

    assign read_here  = request_read & (request_bank == bank);
    assign write_here = assembly_write & (assembly_bank == bank);

    // a write that meets a prefetch waits one cycle in this buffer; prefetches
    // of one bank are at least two cycles apart, so it always drains next cycle
    assign hold = write_here & (read_here | held_valid);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_valid <= 1'b0;
      end else if (restart) begin
        held_valid <= 1'b0;
      end else begin
        held_valid <= hold | (held_valid & read_here);
      end
    end

    ptk_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk or negedge rst_n) begin
      if (!rst_n) begin
        held_address <= '0;
        held_mask    <= '0;
        held_word    <= '0;
      end else begin
        held_address <= assembly_address;
        held_mask    <= assembly_mask;
        held_word    <= assembly_word;
      end
    end

    assign memory_enable  = clearing | read_here | held_valid | write_here;
    assign memory_write   = clearing | ~read_here;
    assign memory_address = clearing ? clear_address : read_here ? request_address : held_valid ? held_address : assembly_address;
    assign memory_data    = clearing ? 64'd0 : held_valid ? held_word : assembly_word;
    assign byte_mask      = clearing ? 8'hff : held_valid ? held_mask : assembly_mask;

    for (genvar position = 0; position < 8; position++) begin : g_mask
      assign memory_mask[8*position +: 8] = {8{byte_mask[position]}};
    end

    ptk_sram_1p_512x64 u_bank (
      .clk        (clk),
      .scan_mode  (scan_mode),
      .enable     (memory_enable),
      .write      (memory_write),
      .addr       (memory_address),
      .write_data (memory_data),
      .write_mask (memory_mask),
      .read_data  (macro_data)
    );

    // read word captured beside the macro, with no logic in front
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_done <= 1'b0;
      end else begin
        read_done <= read_here & ~clearing;
      end
    end

    ptk_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_done),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        captured_word <= '0;
      end else begin
        captured_word <= macro_data;
      end
    end

    assign read_word[bank] = captured_word;
  end

  // background level of the pixel
  logic [7:0] level_selected;

  assign level_selected = read_word[select_beat.ref_col[4:3]][8*select_beat.ref_col[2:0] +: 8];

  logic [7:0] step_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_level <= '0;
    end else begin
      step_level <= level_selected;
    end
  end

  // difference, step and foreground test
  logic [8:0]        pixel_value;
  logic [8:0]        level_value;
  logic signed [9:0] difference;
  logic signed [5:0] step_size;
  logic              above;
  logic              below;
  logic              learn_pixel;

  assign pixel_value        = {1'b0, step_beat.data};
  assign level_value        = {1'b0, step_level};
  assign difference         = {1'b0, pixel_value} - {1'b0, level_value};
  assign step_size          = difference[9:4] + {5'd0, (pixel_value > level_value) & (difference[3:0] != 4'd0)};
  assign above              = pixel_value > level_value + {1'b0, cfg_threshold};
  assign below              = level_value > pixel_value + {1'b0, cfg_threshold};
  assign learn_pixel        = learning | (step_level == 8'd0);

  logic              update_learn;
  logic [7:0]        update_level;
  logic signed [5:0] update_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_beat        <= '0;
      update_learn       <= 1'b0;
      update_level       <= '0;
      update_step        <= '0;
      fg_flag            <= 1'b0;
    end else if (restart) begin
      update_beat        <= '0;
      fg_flag            <= 1'b0;
    end else begin
      update_beat        <= step_beat;
      update_learn       <= learn_pixel;
      update_level       <= step_level;
      update_step        <= step_size;
      fg_flag            <= step_beat.in_window & step_beat.real_pixel & ~learn_pixel & (above | below);
    end
  end

  // foreground stream
  assign fg_valid      = update_beat.valid;
  assign fg_row        = update_beat.row;
  assign fg_col        = update_beat.col;
  assign fg_ref_row    = update_beat.ref_row;
  assign fg_ref_col    = update_beat.ref_col;
  assign fg_sof        = update_beat.sof;
  assign fg_eof        = update_beat.eof;
  assign fg_abort      = update_beat.aborted;
  assign fg_line_error = update_beat.line_error;
  assign fg_stray      = update_beat.stray;

  // new level; never below 1 once learned
  logic [7:0] moved_level;
  logic [7:0] learn_level;
  logic [7:0] new_level;

  assign moved_level = update_level + {{2{update_step[5]}}, update_step};
  assign learn_level = (update_beat.data == 8'd0) ? 8'd1 : update_beat.data;
  assign new_level   = update_learn ? learn_level : (moved_level == 8'd0) ? 8'd1 : moved_level;

  logic [7:0] byte_select;
  logic [7:0] byte_written;
  logic [7:0] mask_next;
  logic       update_inside;

  assign update_inside = update_beat.in_window;
  assign byte_select   = 8'd1 << update_beat.ref_col[2:0];
  assign byte_written  = update_beat.real_pixel ? byte_select : 8'd0;
  assign mask_next     = (update_beat.first ? 8'd0 : assembly_mask) | byte_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly_mask    <= '0;
      assembly_address <= '0;
      assembly_bank    <= '0;
      assembly_write   <= 1'b0;
    end else if (restart) begin
      assembly_mask    <= '0;
      assembly_write   <= 1'b0;
    end else begin
      if (update_inside) begin
        assembly_mask    <= mask_next;
        assembly_address <= {update_beat.ref_row, update_beat.ref_col[6:5]};
        assembly_bank    <= update_beat.ref_col[4:3];
      end
      assembly_write <= update_inside & update_beat.last & (mask_next != 8'd0);
    end
  end

  for (genvar position = 0; position < 8; position++) begin : g_assembly_byte
    logic       byte_enable;
    logic       byte_clk;
    logic [7:0] level;

    assign byte_enable = update_inside & byte_written[position];

    ptk_clock_gate u_gate (
      .clk         (clk),
      .enable      (byte_enable),
      .test_enable (scan_en),
      .gated_clk   (byte_clk)
    );

    always_ff @(posedge byte_clk or negedge rst_n) begin
      if (!rst_n) begin
        level <= '0;
      end else begin
        level <= new_level;
      end
    end

    assign assembly_byte[position] = level;
  end

endmodule
