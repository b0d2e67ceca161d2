module ptk_tracker #(
  parameter int NUM_SLOTS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,

  input  logic [7:0]  cfg_min_area,
  input  logic [8:0]  cfg_gate,
  input  logic [3:0]  cfg_max_misses,

  input  logic        handoff_valid,
  output logic        handoff_ready,
  input  logic        handoff_list,
  input  logic [7:0]  handoff_labels,
  input  logic        handoff_overflow,
  input  logic        handoff_abort,
  input  logic        handoff_line_error,
  input  logic        handoff_stray,
  input  logic [6:0]  handoff_wall_left,
  input  logic [6:0]  handoff_wall_right,

  output logic        list_read,
  output logic        list_read_sel,
  output logic [7:0]  list_read_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] list_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        list_release,

  output logic        record_push,
  output logic [63:0] record_data,
  output logic        record_last,
  input  logic        record_ready,
  input  logic        history_ready,

  output logic [5:0]  track_count,
  output logic        flag_overflow,
  output logic        flag_slots_full,
  output logic        flag_abort,
  output logic        flag_line_error,
  output logic        flag_stray
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    DRAIN,
    START,
    SWEEP,
    SUMMARY
  } state_t;

  function automatic logic [NUM_SLOTS-1:0] lowest_one(input logic [NUM_SLOTS-1:0] bits);
    logic [NUM_SLOTS-1:0] seen;
    seen = bits;
    for (int span = 1; span < NUM_SLOTS; span = span * 2) begin
      seen = seen | (seen << span);
    end
    return bits & ~(seen << 1);
  endfunction

  function automatic logic [6:0] saturate_velocity(input logic [8:0] velocity);
    if (velocity[8:6] == 3'b000 || velocity[8:6] == 3'b111) begin
      return velocity[6:0];
    end
    return velocity[8] ? 7'b1000000 : 7'b0111111;
  endfunction

  state_t state;

  logic                 accept;
  logic                 update_fire;
  logic                 summary_fire;

  // frame registers, written when a frame is taken
  logic                 frame_clk;
  logic                 frame_list;
  logic [7:0]           frame_labels;
  logic                 frame_overflow;
  logic                 frame_abort;
  logic                 frame_line_error;
  logic                 frame_stray;
  // walls and box are held for a near-wall term of the allocation condition
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]           wall_left;
  logic [6:0]           wall_right;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [15:0]          frame_number;
  logic [7:0]           next_track;
  logic [1:0]           drain_count;
  logic [7:0]           blob_count;
  logic [5:0]           opened_count;
  logic                 slots_full;

  // association pipeline
  logic                 read_a1;
  logic                 read_a2;

  logic [6:0]           entry_cmin;
  logic [6:0]           entry_cmax;
  logic [6:0]           entry_rmin;
  logic [6:0]           entry_rmax;
  logic [14:0]          entry_area;
  logic                 entry_absorbed;
  logic                 entry_root;
  logic [7:0]           centre_x;
  logic [7:0]           centre_y;
  logic [NUM_SLOTS-1:0] in_gate;
  logic [8:0]           distance_next [NUM_SLOTS];

  logic                 blob_clk;
  logic [7:0]           blob_cx;
  logic [7:0]           blob_cy;
  logic [7:0]           blob_area;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]           blob_cmin;
  logic [6:0]           blob_cmax;
  logic [6:0]           blob_rmin;
  logic [6:0]           blob_rmax;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]           distance [NUM_SLOTS];
  logic [NUM_SLOTS-1:0] pre;
  logic                 blob_assoc;

  logic [NUM_SLOTS-1:0] valid;
  logic [NUM_SLOTS-1:0] claimed;
  logic [NUM_SLOTS-1:0] cand;
  logic [NUM_SLOTS-1:0] nearer [NUM_SLOTS];
  logic [NUM_SLOTS-1:0] winner;
  logic                 any_cand;
  logic                 any_free;
  logic                 open_blob;
  logic [NUM_SLOTS-1:0] lowest_free;
  logic [NUM_SLOTS-1:0] open_slot;

  logic [NUM_SLOTS-1:0] load_slot;
  logic                 load_new;
  logic [7:0]           load_x;
  logic [7:0]           load_y;
  logic [7:0]           load_area;

  // slot outputs
  logic                 slot_opened [NUM_SLOTS];
  logic [7:0]           slot_number [NUM_SLOTS];
  logic [7:0]           slot_mx [NUM_SLOTS];
  logic [7:0]           slot_my [NUM_SLOTS];
  logic [7:0]           slot_marea [NUM_SLOTS];
  logic [7:0]           slot_px [NUM_SLOTS];
  logic [7:0]           slot_py [NUM_SLOTS];
  logic signed [8:0]    slot_vx [NUM_SLOTS];
  logic signed [8:0]    slot_vy [NUM_SLOTS];
  logic signed [9:0]    slot_qx [NUM_SLOTS];
  logic signed [9:0]    slot_qy [NUM_SLOTS];
  logic [4:0]           slot_age [NUM_SLOTS];
  logic [3:0]           slot_misses [NUM_SLOTS];

  // sweep
  logic [NUM_SLOTS-1:0] pending;
  logic [NUM_SLOTS-1:0] sweep_select;
  logic [NUM_SLOTS-1:0] first_valid;
  logic [NUM_SLOTS-1:0] first_pending;
  logic [5:0]           survivors;
  logic                 record_full;

  logic [5:0]           pick_slot;
  logic                 pick_claimed;
  logic                 pick_opened;
  logic [7:0]           pick_number;
  logic [7:0]           pick_mx;
  logic [7:0]           pick_my;
  logic [7:0]           pick_marea;
  logic [7:0]           pick_px;
  logic [7:0]           pick_py;
  logic [8:0]           pick_vx;
  logic [8:0]           pick_vy;
  logic [9:0]           pick_qx;
  logic [9:0]           pick_qy;
  logic [4:0]           pick_age;
  logic [3:0]           pick_misses;

  logic                 is_new;
  logic                 is_matched;
  logic                 is_coasting;
  logic                 is_closed;
  logic [4:0]           miss_total;
  logic                 coast_allowed;
  logic [8:0]           step_x;
  logic [8:0]           step_y;
  logic [1:0]           track_state;
  logic [7:0]           next_px;
  logic [7:0]           next_py;
  logic [8:0]           next_vx;
  logic [8:0]           next_vy;
  logic [9:0]           next_qx;
  logic [9:0]           next_qy;
  logic [4:0]           next_age;
  logic [3:0]           next_misses;
  logic [63:0]          track_record;
  logic [63:0]          summary_record;

  // frame control
  assign handoff_ready = (state == IDLE);
  assign accept        = handoff_valid & handoff_ready;
  assign list_read_sel = frame_list;

  ptk_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  // the label count of an aborted frame is reported as zero
  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_list       <= 1'b0;
      frame_labels     <= '0;
      frame_overflow   <= 1'b0;
      frame_abort      <= 1'b0;
      frame_line_error <= 1'b0;
      frame_stray      <= 1'b0;
      wall_left        <= '0;
      wall_right       <= '0;
    end else begin
      frame_list       <= handoff_list;
      frame_labels     <= handoff_abort ? 8'd0 : handoff_labels;
      frame_overflow   <= handoff_overflow;
      frame_abort      <= handoff_abort;
      frame_line_error <= handoff_line_error;
      frame_stray      <= handoff_stray;
      wall_left        <= handoff_wall_left;
      wall_right       <= handoff_wall_right;
    end
  end

  assign update_fire  = (state == SWEEP) & ~record_full;
  assign summary_fire = (state == SUMMARY) & ~record_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      list_read      <= 1'b0;
      list_read_addr <= '0;
      list_release   <= 1'b0;
      drain_count    <= '0;
    end else if (restart) begin
      state          <= IDLE;
      list_read      <= 1'b0;
      list_read_addr <= '0;
      list_release   <= 1'b0;
      drain_count    <= '0;
    end else begin
      list_release <= 1'b0;
      case (state)
        IDLE: begin
          if (accept) begin
            if (handoff_abort) begin
              state        <= SUMMARY;
              list_release <= 1'b1;
            end else if (handoff_labels == 8'd0) begin
              state        <= START;
              list_release <= 1'b1;
            end else begin
              state          <= READ;
              list_read      <= 1'b1;
              list_read_addr <= 8'd1;
            end
          end
        end
        READ: begin
          if (list_read_addr == frame_labels) begin
            state        <= DRAIN;
            list_read    <= 1'b0;
            list_release <= 1'b1;
            drain_count  <= '0;
          end else begin
            list_read_addr <= list_read_addr + 8'd1;
          end
        end
        // wait until the last entry has left A3
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd2) begin
            state <= START;
          end
        end
        START: begin
          state <= (valid == '0) ? SUMMARY : SWEEP;
        end
        SWEEP: begin
          if (update_fire && pending == '0) begin
            state <= SUMMARY;
          end
        end
        SUMMARY: begin
          if (summary_fire) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // A2: centroid, distances and gate test
  assign entry_cmin     = list_read_data[6:0];
  assign entry_cmax     = list_read_data[13:7];
  assign entry_rmin     = list_read_data[20:14];
  assign entry_rmax     = list_read_data[27:21];
  assign entry_area     = list_read_data[42:28];
  assign entry_absorbed = list_read_data[43];
  assign entry_root     = read_a2 & ~entry_absorbed & (entry_area >= {7'd0, cfg_min_area});
  assign centre_x       = {1'b0, entry_cmin} + {1'b0, entry_cmax};
  assign centre_y       = {1'b0, entry_rmin} + {1'b0, entry_rmax};

  for (genvar i = 0; i < NUM_SLOTS; i++) begin : g_distance
    logic signed [10:0] centre_x_wide;
    logic signed [10:0] centre_y_wide;
    logic signed [10:0] predict_x_wide;
    logic signed [10:0] predict_y_wide;
    logic [10:0]        span_x;
    logic [10:0]        span_y;
    logic [10:0]        span;

    assign centre_x_wide  = {3'b000, centre_x};
    assign centre_y_wide  = {3'b000, centre_y};
    assign predict_x_wide = {slot_qx[i][9], slot_qx[i]};
    assign predict_y_wide = {slot_qy[i][9], slot_qy[i]};
    assign span_x = (centre_x_wide >= predict_x_wide) ? centre_x_wide - predict_x_wide : predict_x_wide - centre_x_wide;
    assign span_y = (centre_y_wide >= predict_y_wide) ? centre_y_wide - predict_y_wide : predict_y_wide - centre_y_wide;
    assign span   = span_x + span_y;

    assign in_gate[i]       = (span <= {2'b00, cfg_gate});
    assign distance_next[i] = span[8:0];
  end

  ptk_clock_gate u_blob_gate (
    .clk         (clk),
    .enable      (read_a2),
    .test_enable (scan_en),
    .gated_clk   (blob_clk)
  );

  always_ff @(posedge blob_clk or negedge rst_n) begin
    if (!rst_n) begin
      blob_cx   <= '0;
      blob_cy   <= '0;
      blob_area <= '0;
      blob_cmin <= '0;
      blob_cmax <= '0;
      blob_rmin <= '0;
      blob_rmax <= '0;
      for (int i = 0; i < NUM_SLOTS; i++) begin
        distance[i] <= '0;
      end
    end else begin
      blob_cx   <= centre_x;
      blob_cy   <= centre_y;
      blob_area <= (entry_area > 15'd255) ? 8'd255 : entry_area[7:0];
      blob_cmin <= entry_cmin;
      blob_cmax <= entry_cmax;
      blob_rmin <= entry_rmin;
      blob_rmax <= entry_rmax;
      for (int i = 0; i < NUM_SLOTS; i++) begin
        distance[i] <= distance_next[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_a1    <= 1'b0;
      read_a2    <= 1'b0;
      pre        <= '0;
      blob_assoc <= 1'b0;
    end else if (restart) begin
      read_a1    <= 1'b0;
      read_a2    <= 1'b0;
      pre        <= '0;
      blob_assoc <= 1'b0;
    end else begin
      read_a1    <= list_read;
      read_a2    <= read_a1;
      pre        <= valid & in_gate & {NUM_SLOTS{entry_root}};
      blob_assoc <= entry_root;
    end
  end

  // A3: precedence matrix, from A2 registers only
  for (genvar i = 0; i < NUM_SLOTS; i++) begin : g_nearer
    for (genvar j = 0; j < NUM_SLOTS; j++) begin : g_pair
      if (i < j) begin : g_compare
        assign nearer[i][j] = (distance[i] <= distance[j]);
      end else begin : g_unused
        assign nearer[i][j] = 1'b0;
      end
    end
  end

  // A3: the loop, from claimed and valid back to claimed and valid
  assign cand = pre & ~claimed;

  for (genvar i = 0; i < NUM_SLOTS; i++) begin : g_winner
    logic [NUM_SLOTS-1:0] clear;

    for (genvar j = 0; j < NUM_SLOTS; j++) begin : g_pair
      if (i < j) begin : g_lower
        assign clear[j] = nearer[i][j] | ~cand[j];
      end else if (i > j) begin : g_upper
        assign clear[j] = ~nearer[j][i] | ~cand[j];
      end else begin : g_self
        assign clear[j] = 1'b1;
      end
    end

    assign winner[i] = cand[i] & (&clear);
  end

  assign any_cand    = |cand;
  assign any_free    = ~&valid;
  assign lowest_free = lowest_one(~valid);
  assign open_blob   = blob_assoc & ~any_cand;
  assign open_slot   = lowest_free & {NUM_SLOTS{open_blob}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid   <= '0;
      claimed <= '0;
    end else if (restart) begin
      valid   <= '0;
      claimed <= '0;
    end else begin
      valid   <= (valid | open_slot) & ~(sweep_select & {NUM_SLOTS{update_fire & is_closed}});
      claimed <= (claimed | winner | open_slot) & ~(sweep_select & {NUM_SLOTS{update_fire}});
    end
  end

  // A4 load and frame counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_slot    <= '0;
      load_new     <= 1'b0;
      load_x       <= '0;
      load_y       <= '0;
      load_area    <= '0;
      next_track   <= '0;
      blob_count   <= '0;
      opened_count <= '0;
      slots_full   <= 1'b0;
    end else if (restart) begin
      load_slot    <= '0;
      load_new     <= 1'b0;
      load_x       <= '0;
      load_y       <= '0;
      load_area    <= '0;
      next_track   <= '0;
      blob_count   <= '0;
      opened_count <= '0;
      slots_full   <= 1'b0;
    end else begin
      load_slot <= winner | open_slot;
      load_new  <= open_blob & any_free;
      load_x    <= blob_cx;
      load_y    <= blob_cy;
      load_area <= blob_area;
      if (load_new) begin
        next_track <= next_track + 8'd1;
      end
      if (accept) begin
        blob_count   <= '0;
        opened_count <= '0;
        slots_full   <= 1'b0;
      end else begin
        if (blob_assoc) begin
          blob_count <= blob_count + 8'd1;
        end
        if (load_new) begin
          opened_count <= opened_count + 6'd1;
        end
        if (open_blob && !any_free) begin
          slots_full <= 1'b1;
        end
      end
    end
  end

  // slot state
  for (genvar i = 0; i < NUM_SLOTS; i++) begin : g_slot
    ptk_tracker_slot u_slot (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .measure_load (load_slot[i]),
      .measure_open (load_new),
      .measure_x    (load_x),
      .measure_y    (load_y),
      .measure_area (load_area),
      .open_number  (next_track),
      .track_load   (sweep_select[i] & update_fire),
      .next_px      (next_px),
      .next_py      (next_py),
      .next_vx      (next_vx),
      .next_vy      (next_vy),
      .next_qx      (next_qx),
      .next_qy      (next_qy),
      .next_age     (next_age),
      .next_misses  (next_misses),
      .opened       (slot_opened[i]),
      .number       (slot_number[i]),
      .mx           (slot_mx[i]),
      .my           (slot_my[i]),
      .marea        (slot_marea[i]),
      .px           (slot_px[i]),
      .py           (slot_py[i]),
      .vx           (slot_vx[i]),
      .vy           (slot_vy[i]),
      .qx           (slot_qx[i]),
      .qy           (slot_qy[i]),
      .age          (slot_age[i]),
      .misses       (slot_misses[i])
    );
  end

  // sweep: slot selection
  assign first_valid   = lowest_one(valid);
  assign first_pending = lowest_one(pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= '0;
      sweep_select <= '0;
      survivors    <= '0;
    end else if (restart) begin
      pending      <= '0;
      sweep_select <= '0;
      survivors    <= '0;
    end else if (state == START) begin
      pending      <= valid & ~first_valid;
      sweep_select <= first_valid;
      survivors    <= '0;
    end else if (update_fire) begin
      pending      <= pending & ~first_pending;
      sweep_select <= first_pending;
      if (!is_closed) begin
        survivors <= survivors + 6'd1;
      end
    end
  end

  // sweep: read the selected slot
  always_comb begin
    pick_slot    = '0;
    pick_claimed = |(sweep_select & claimed);
    pick_opened  = 1'b0;
    pick_number  = '0;
    pick_mx      = '0;
    pick_my      = '0;
    pick_marea   = '0;
    pick_px      = '0;
    pick_py      = '0;
    pick_vx      = '0;
    pick_vy      = '0;
    pick_qx      = '0;
    pick_qy      = '0;
    pick_age     = '0;
    pick_misses  = '0;
    for (int i = 0; i < NUM_SLOTS; i++) begin
      pick_slot   = pick_slot   | ({6{sweep_select[i]}} & 6'(i));
      pick_opened = pick_opened | (sweep_select[i] & slot_opened[i]);
      pick_number = pick_number | ({8{sweep_select[i]}} & slot_number[i]);
      pick_mx     = pick_mx     | ({8{sweep_select[i]}} & slot_mx[i]);
      pick_my     = pick_my     | ({8{sweep_select[i]}} & slot_my[i]);
      pick_marea  = pick_marea  | ({8{sweep_select[i]}} & slot_marea[i]);
      pick_px     = pick_px     | ({8{sweep_select[i]}} & slot_px[i]);
      pick_py     = pick_py     | ({8{sweep_select[i]}} & slot_py[i]);
      pick_vx     = pick_vx     | ({9{sweep_select[i]}} & slot_vx[i]);
      pick_vy     = pick_vy     | ({9{sweep_select[i]}} & slot_vy[i]);
      pick_qx     = pick_qx     | ({10{sweep_select[i]}} & slot_qx[i]);
      pick_qy     = pick_qy     | ({10{sweep_select[i]}} & slot_qy[i]);
      pick_age    = pick_age    | ({5{sweep_select[i]}} & slot_age[i]);
      pick_misses = pick_misses | ({4{sweep_select[i]}} & slot_misses[i]);
    end
  end

  // sweep: update of the selected slot
  assign miss_total    = {1'b0, pick_misses} + 5'd1;
  assign coast_allowed = (miss_total <= {1'b0, cfg_max_misses})
                       & (pick_qx[9:8] == 2'b00) & (pick_qx[7:0] != 8'd255)
                       & (pick_qy[9:8] == 2'b00) & (pick_qy[7:0] != 8'd255);

  assign is_new      = pick_claimed & pick_opened;
  assign is_matched  = pick_claimed & ~pick_opened;
  assign is_coasting = ~pick_claimed & coast_allowed;
  assign is_closed   = ~pick_claimed & ~coast_allowed;

  assign step_x = {1'b0, pick_mx} - {1'b0, pick_px};
  assign step_y = {1'b0, pick_my} - {1'b0, pick_py};

  always_comb begin
    if (is_new) begin
      track_state = 2'd0;
      next_px     = pick_mx;
      next_py     = pick_my;
      next_vx     = '0;
      next_vy     = '0;
      next_qx     = {2'b00, pick_mx};
      next_qy     = {2'b00, pick_my};
    end else if (is_matched) begin
      track_state = 2'd1;
      next_px     = pick_mx;
      next_py     = pick_my;
      next_vx     = step_x;
      next_vy     = step_y;
      next_qx     = {2'b00, pick_mx} + {step_x[8], step_x};
      next_qy     = {2'b00, pick_my} + {step_y[8], step_y};
    end else if (is_coasting) begin
      track_state = 2'd2;
      next_px     = pick_qx[7:0];
      next_py     = pick_qy[7:0];
      next_vx     = pick_vx;
      next_vy     = pick_vy;
      next_qx     = pick_qx + {pick_vx[8], pick_vx};
      next_qy     = pick_qy + {pick_vy[8], pick_vy};
    end else begin
      track_state = 2'd3;
      next_px     = pick_px;
      next_py     = pick_py;
      next_vx     = pick_vx;
      next_vy     = pick_vy;
      next_qx     = pick_qx;
      next_qy     = pick_qy;
    end
  end

  assign next_age    = is_new ? 5'd0 : ((pick_age == 5'd31) ? 5'd31 : pick_age + 5'd1);
  assign next_misses = pick_claimed ? 4'd0 : ((pick_misses == 4'd15) ? 4'd15 : pick_misses + 4'd1);

  assign track_record = {
    1'b0,
    track_state,
    pick_slot,
    frame_number[3:0],
    pick_number,
    next_px,
    next_py,
    saturate_velocity(next_vx),
    saturate_velocity(next_vy),
    next_age,
    pick_claimed ? pick_marea : 8'd0
  };

  assign summary_record = {
    1'b1,
    frame_abort,
    frame_overflow,
    slots_full,
    frame_line_error,
    frame_stray,
    survivors,
    opened_count,
    blob_count,
    frame_labels,
    14'd0,
    frame_number
  };

  // record register
  assign record_push = record_full & record_ready & history_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_full  <= 1'b0;
      record_data  <= '0;
      record_last  <= 1'b0;
      frame_number <= '0;
    end else if (restart) begin
      record_full  <= 1'b0;
      record_data  <= '0;
      record_last  <= 1'b0;
      frame_number <= '0;
    end else begin
      if (update_fire) begin
        record_full <= 1'b1;
        record_data <= track_record;
        record_last <= 1'b0;
      end else if (summary_fire) begin
        record_full  <= 1'b1;
        record_data  <= summary_record;
        record_last  <= 1'b1;
        frame_number <= frame_number + 16'd1;
      end else if (record_push) begin
        record_full <= 1'b0;
      end
    end
  end

  // status towards the registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_count     <= '0;
      flag_overflow   <= 1'b0;
      flag_slots_full <= 1'b0;
      flag_abort      <= 1'b0;
      flag_line_error <= 1'b0;
      flag_stray      <= 1'b0;
    end else if (restart) begin
      track_count     <= '0;
      flag_overflow   <= 1'b0;
      flag_slots_full <= 1'b0;
      flag_abort      <= 1'b0;
      flag_line_error <= 1'b0;
      flag_stray      <= 1'b0;
    end else begin
      flag_overflow   <= record_push & record_last & record_data[61];
      flag_slots_full <= record_push & record_last & record_data[60];
      flag_abort      <= record_push & record_last & record_data[62];
      flag_line_error <= record_push & record_last & record_data[59];
      flag_stray      <= record_push & record_last & record_data[58];
      if (record_push && record_last) begin
        track_count <= record_data[57:52];
      end
    end
  end

endmodule
