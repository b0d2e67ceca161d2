module ptk_regs #(
  parameter int NUM_SLOTS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  output logic        run,
  output logic        restart,
  output logic [3:0]  cfg_learn_frames,
  output logic [3:0]  cfg_max_misses,
  output logic [7:0]  cfg_threshold,
  output logic [7:0]  cfg_min_area,
  output logic [8:0]  cfg_gate,
  output logic [6:0]  cfg_row_lo,
  output logic [6:0]  cfg_row_hi,
  output logic [6:0]  cfg_ref_row,
  output logic [6:0]  cfg_ref_col,
  output logic [3:0]  cfg_range,

  input  logic        clearing,
  input  logic        learning,
  input  logic [5:0]  track_count,
  input  logic [15:0] frame_count,
  input  logic [6:0]  meniscus,
  input  logic [6:0]  wall_left,
  input  logic [6:0]  wall_right,
  input  logic signed [4:0] next_dr,
  input  logic signed [4:0] next_dc,
  input  logic        flag_overflow,
  input  logic        flag_slots_full,
  input  logic        flag_abort,
  input  logic        flag_line_error,
  input  logic        flag_stray,
  input  logic [8:0]  history_count,
  input  logic [7:0]  history_next
);

  localparam logic [5:0] SLOTS = 6'(NUM_SLOTS);

  // address decode
  logic in_register_space;
  logic select_ctrl;
  logic select_detect;
  logic select_window;
  logic select_range;
  logic select_errors;

  assign in_register_space = (address[8:4] == 5'd0);
  assign select_ctrl = in_register_space & (address[3:0] == 4'd0);
  assign select_detect = in_register_space & (address[3:0] == 4'd1);
  assign select_window = in_register_space & (address[3:0] == 4'd2);
  assign select_range = in_register_space & (address[3:0] == 4'd3);
  assign select_errors = in_register_space & (address[3:0] == 4'd8);

  // CTRL
  logic ctrl_clk;
  logic ctrl_enable;
  logic [3:0] ctrl_learn_frames;
  logic [3:0] ctrl_max_misses;

  ptk_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (write & select_ctrl),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_learn_frames <= 4'd4;
      ctrl_max_misses <= 4'd2;
    end else begin
      ctrl_enable <= write_data[0];
      ctrl_learn_frames <= write_data[7:4];
      ctrl_max_misses <= write_data[11:8];
    end
  end

  // restart on enable 0 to 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else begin
      restart <= write & select_ctrl & write_data[0] & ~ctrl_enable;
    end
  end

  // DETECT
  logic detect_clk;
  logic [7:0] detect_threshold;
  logic [7:0] detect_min_area;
  logic [8:0] detect_gate;

  ptk_clock_gate u_detect_gate (
    .clk         (clk),
    .enable      (write & select_detect),
    .test_enable (scan_en),
    .gated_clk   (detect_clk)
  );

  always_ff @(posedge detect_clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_threshold <= 8'd24;
      detect_min_area <= 8'd4;
      detect_gate <= 9'd32;
    end else begin
      detect_threshold <= write_data[7:0];
      detect_min_area <= write_data[15:8];
      detect_gate <= write_data[24:16];
    end
  end

  // WINDOW
  logic window_clk;
  logic [6:0] window_row_lo;
  logic [6:0] window_row_hi;
  logic [6:0] window_ref_row;
  logic [6:0] window_ref_col;

  ptk_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (write & select_window),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_row_lo <= 7'd8;
      window_row_hi <= 7'd120;
      window_ref_row <= 7'd64;
      window_ref_col <= 7'd64;
    end else begin
      window_row_lo <= write_data[6:0];
      window_row_hi <= write_data[14:8];
      window_ref_row <= write_data[22:16];
      window_ref_col <= write_data[30:24];
    end
  end

  // RANGE has too few bits for a clock gate of its own
  logic [3:0] range_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_limit <= 4'd0;
    end else if (write & select_range) begin
      range_limit <= write_data[3:0];
    end
  end

  // ERRORS, write 1 to clear, a new flag wins
  logic [4:0] errors;
  logic [4:0] errors_clear;
  logic [4:0] errors_set;

  assign errors_clear = (write & select_errors) ? write_data[4:0] : 5'd0;
  assign errors_set = {flag_stray, flag_line_error, flag_abort, flag_slots_full, flag_overflow};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors <= 5'd0;
    end else begin
      errors <= (errors & ~errors_clear) | errors_set;
    end
  end

  // configuration outputs
  assign run = ctrl_enable;
  assign cfg_learn_frames = ctrl_learn_frames;
  assign cfg_max_misses = ctrl_max_misses;
  assign cfg_threshold = detect_threshold;
  assign cfg_min_area = detect_min_area;
  assign cfg_gate = detect_gate;
  assign cfg_row_lo = window_row_lo;
  assign cfg_row_hi = window_row_hi;
  assign cfg_ref_row = window_ref_row;
  assign cfg_ref_col = window_ref_col;
  assign cfg_range = range_limit;

  // read multiplexer
  logic [31:0] ctrl_word;
  logic [31:0] detect_word;
  logic [31:0] window_word;
  logic [31:0] range_word;
  logic [31:0] status_word;
  logic [31:0] frame_word;
  logic [31:0] walls_word;
  logic [31:0] offset_word;
  logic [31:0] errors_word;
  logic [31:0] history_word;

  assign ctrl_word = {20'd0, ctrl_max_misses, ctrl_learn_frames, 3'd0, ctrl_enable};
  assign detect_word = {7'd0, detect_gate, detect_min_area, detect_threshold};
  assign window_word = {1'b0, window_ref_col, 1'b0, window_ref_row, 1'b0, window_row_hi, 1'b0, window_row_lo};
  assign range_word = {28'd0, range_limit};
  assign status_word = {10'd0, SLOTS, 2'd0, track_count, 5'd0, learning, clearing, ctrl_enable};
  assign frame_word = {16'd0, frame_count};
  assign walls_word = {9'd0, wall_right, 1'b0, wall_left, 1'b0, meniscus};
  assign offset_word = {19'd0, next_dc, 3'd0, next_dr};
  assign errors_word = {27'd0, errors};
  assign history_word = {8'd0, history_next, 7'd0, history_count};

  always_comb begin
    read_data = 32'd0;
    if (in_register_space) begin
      case (address[3:0])
        4'd0: read_data = ctrl_word;
        4'd1: read_data = detect_word;
        4'd2: read_data = window_word;
        4'd3: read_data = range_word;
        4'd4: read_data = status_word;
        4'd5: read_data = frame_word;
        4'd6: read_data = walls_word;
        4'd7: read_data = offset_word;
        4'd8: read_data = errors_word;
        4'd9: read_data = history_word;
        default: read_data = 32'd0;
      endcase
    end
  end

endmodule
