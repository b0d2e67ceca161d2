module ptk_labeler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        restart,

  input  logic        fg_valid,
  input  logic        fg_flag,
  input  logic [6:0]  fg_row,
  input  logic [6:0]  fg_col,
  input  logic [6:0]  fg_ref_row,
  input  logic [6:0]  fg_ref_col,
  input  logic        fg_sof,
  input  logic        fg_eof,
  input  logic        fg_abort,
  input  logic        fg_line_error,
  input  logic        fg_stray,

  input  logic [6:0]  wall_left,
  input  logic [6:0]  wall_right,

  output logic        throttle,

  output logic        handoff_valid,
  input  logic        handoff_ready,
  output logic        handoff_list,
  output logic [7:0]  handoff_labels,
  output logic        handoff_overflow,
  output logic        handoff_abort,
  output logic        handoff_line_error,
  output logic        handoff_stray,
  output logic [6:0]  handoff_wall_left,
  output logic [6:0]  handoff_wall_right,

  input  logic        list_read,
  input  logic        list_read_sel,
  input  logic [7:0]  list_read_addr,
  output logic [47:0] list_read_data
);

  localparam int QUEUE_DEPTH = 32;
  localparam int THROTTLE_WORK = 12;

  localparam logic [1:0] OP_MERGE = 2'd0;
  localparam logic [1:0] OP_ABSORB = 2'd1;
  localparam logic [1:0] OP_CARRY = 2'd2;
  localparam logic [1:0] OP_END = 2'd3;

  // box and area of a run, a pending run or an entry
  typedef struct packed {
    logic [6:0]  col_min;
    logic [6:0]  col_max;
    logic [6:0]  row_min;
    logic [6:0]  row_max;
    logic [14:0] area;
  } blob_t;

  localparam blob_t BLOB_EMPTY = '{col_min: 7'd127, col_max: 7'd0, row_min: 7'd127, row_max: 7'd0, area: 15'd0};

  function automatic blob_t combine(input blob_t first, input blob_t second);
    blob_t result;
    result.col_min = (second.col_min < first.col_min) ? second.col_min : first.col_min;
    result.col_max = (second.col_max > first.col_max) ? second.col_max : first.col_max;
    result.row_min = (second.row_min < first.row_min) ? second.row_min : first.row_min;
    result.row_max = (second.row_max > first.row_max) ? second.row_max : first.row_max;
    result.area = first.area + second.area;
    return result;
  endfunction

  function automatic logic [47:0] entry_word(input blob_t blob);
    return {4'd0, 1'b0, blob.area, blob.row_max, blob.row_min, blob.col_max, blob.col_min};
  endfunction

  function automatic blob_t entry_blob(input logic [42:0] word);
    blob_t blob;
    blob.col_min = word[6:0];
    blob.col_max = word[13:7];
    blob.row_min = word[20:14];
    blob.row_max = word[27:21];
    blob.area = word[42:28];
    return blob;
  endfunction

  localparam logic [47:0] ABSORBED_WORD = 48'h0800_0000_0000;

  // input registers
  logic       in_valid;
  logic       in_flag;
  logic [6:0] in_row;
  logic [6:0] in_col;
  logic [6:0] in_ref_row;
  logic [6:0] in_ref_col;
  logic       in_sof;
  logic       in_eof;
  logic       in_abort;
  logic       in_line_error;
  logic       in_stray;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_flag <= 1'b0;
      in_row <= '0;
      in_col <= '0;
      in_ref_row <= '0;
      in_ref_col <= '0;
      in_sof <= 1'b0;
      in_eof <= 1'b0;
      in_abort <= 1'b0;
      in_line_error <= 1'b0;
      in_stray <= 1'b0;
    end else if (restart) begin
      in_valid <= 1'b0;
      in_flag <= 1'b0;
      in_sof <= 1'b0;
      in_eof <= 1'b0;
    end else begin
      in_valid <= fg_valid;
      in_flag <= fg_valid & fg_flag;
      in_row <= fg_row;
      in_col <= fg_col;
      in_ref_row <= fg_ref_row;
      in_ref_col <= fg_ref_col;
      in_sof <= fg_valid & fg_sof;
      in_eof <= fg_valid & fg_eof;
      in_abort <= fg_abort;
      in_line_error <= fg_line_error;
      in_stray <= fg_stray;
    end
  end

  // line buffer and run state
  logic [7:0]  line_behind;
  logic [7:0]  line_above;
  logic [7:0]  line_above_right;

  logic        run_active;
  logic        run_dropped;
  logic [7:0]  run_label;
  logic [6:0]  run_row;
  logic [6:0]  run_col_min;
  logic [6:0]  run_col_max;
  logic [7:0]  run_area;

  logic        pending_valid;
  logic [7:0]  pending_label;
  blob_t       pending_blob;

  logic [7:0]  label_count;
  logic        frame_overflow;

  // neighbourhood of the current pixel
  logic        first_row;
  logic        first_col;
  logic        last_col;
  logic [7:0]  above_left;
  logic [7:0]  above;
  logic [7:0]  above_right;

  assign first_row = (in_row == 7'd0);
  assign first_col = (in_col == 7'd0);
  assign last_col = (in_col == 7'd127);
  assign above_left = (first_row | first_col) ? 8'd0 : line_behind;
  assign above = first_row ? 8'd0 : line_above;
  assign above_right = (first_row | last_col) ? 8'd0 : line_above_right;

  logic        beat;
  logic        continuing;
  logic        continuing_drop;
  logic        starting;
  logic [7:0]  count_now;
  logic        start_union;
  logic        continue_union;
  logic [7:0]  start_low;
  logic [7:0]  start_high;
  logic [7:0]  start_root;
  logic        start_touches;
  logic [7:0]  continue_low;
  logic [7:0]  continue_high;
  logic        issue_label;
  logic        drop_run;
  logic [7:0]  new_label;
  logic [7:0]  pixel_label;
  logic        union_now;
  logic [7:0]  absorbed;
  logic [7:0]  survivor;

  assign beat = in_valid;
  assign count_now = in_sof ? 8'd0 : label_count;
  assign continuing = in_flag & run_active & ~first_col;
  assign continuing_drop = in_flag & run_dropped & ~first_col;
  assign starting = in_flag & ~continuing & ~continuing_drop;

  // start of a run: above_left and above_right can hold two roots only when above is 0
  assign start_low = (above_left < above_right) ? above_left : above_right;
  assign start_high = (above_left < above_right) ? above_right : above_left;
  assign start_union = (above_left != 8'd0) & (above_right != 8'd0) & (above_left != above_right);
  assign start_touches = (above_left != 8'd0) | (above != 8'd0) | (above_right != 8'd0);

  always_comb begin
    start_root = 8'hff;
    if (above_left != 8'd0) begin
      start_root = above_left;
    end
    if ((above != 8'd0) & (above < start_root)) begin
      start_root = above;
    end
    if ((above_right != 8'd0) & (above_right < start_root)) begin
      start_root = above_right;
    end
  end

  assign continue_low = (above_right < run_label) ? above_right : run_label;
  assign continue_high = (above_right < run_label) ? run_label : above_right;
  assign continue_union = (above_right != 8'd0) & (above_right != run_label);

  assign issue_label = starting & ~start_touches & (count_now != 8'd255);
  assign drop_run = starting & ~start_touches & (count_now == 8'd255);
  assign new_label = count_now + 8'd1;

  always_comb begin
    pixel_label = 8'd0;
    if (continuing) begin
      pixel_label = continue_union ? continue_low : run_label;
    end else if (starting & start_touches) begin
      pixel_label = start_root;
    end else if (issue_label) begin
      pixel_label = new_label;
    end
  end

  assign union_now = beat & ((starting & start_union) | (continuing & continue_union));
  assign absorbed = starting ? start_high : continue_high;
  assign survivor = starting ? start_low : continue_low;

  function automatic logic [7:0] replaced(input logic [7:0] label, input logic hit, input logic [7:0] from, input logic [7:0] to);
    return (hit & (label == from)) ? to : label;
  endfunction

  // label line buffer, held in place: the entry at line_pointer is written each beat, and the two labels of the row
  // above that the next pixels read are kept in registers, so that the entry mux stays off the union logic
  logic [6:0] line_pointer;
  logic [7:0] line_entry [128];
  logic [7:0] line_ahead;
  logic [15:0] gated_line_clk;
  logic gated_near_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_pointer <= '0;
    end else if (beat) begin
      line_pointer <= line_pointer + 7'd1;
    end
  end

  assign line_ahead = line_entry[line_pointer + 7'd2];

  for (genvar group = 0; group < 16; group++) begin : g_line_group
    ptk_clock_gate u_gate (
      .clk         (clk),
      .enable      ((beat & (line_pointer[6:3] == 4'(group))) | union_now),
      .test_enable (scan_en),
      .gated_clk   (gated_line_clk[group])
    );

    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      localparam int INDEX = group * 8 + slot;
      logic [7:0] stored;

      always_ff @(posedge gated_line_clk[group]) begin
        if (beat && (line_pointer == 7'(INDEX))) begin
          stored <= pixel_label;
        end else begin
          stored <= replaced(stored, union_now, absorbed, survivor);
        end
      end

      assign line_entry[INDEX] = stored;
    end
  end

  ptk_clock_gate u_near_gate (
    .clk         (clk),
    .enable      (beat),
    .test_enable (scan_en),
    .gated_clk   (gated_near_clk)
  );

  always_ff @(posedge gated_near_clk) begin
    line_behind <= replaced(line_above, union_now, absorbed, survivor);
    line_above <= replaced(line_above_right, union_now, absorbed, survivor);
    line_above_right <= replaced(line_ahead, union_now, absorbed, survivor);
  end

  // run end and combination with the pending run
  logic        run_end;
  logic [7:0]  end_label;
  blob_t       end_blob;
  logic        run_takes_pixel;
  logic [7:0]  pending_label_now;
  logic        push_pending;

  assign run_takes_pixel = continuing | (starting & (start_touches | issue_label));
  assign run_end = beat & ((run_active & ~in_flag) | (run_takes_pixel & last_col));

  always_comb begin
    end_label = run_label;
    end_blob.col_min = run_col_min;
    end_blob.col_max = run_col_max;
    end_blob.row_min = run_row;
    end_blob.row_max = run_row;
    end_blob.area = {7'd0, run_area};
    if (in_flag) begin
      end_label = pixel_label;
      end_blob.col_min = continuing ? run_col_min : in_ref_col;
      end_blob.col_max = in_ref_col;
      end_blob.row_min = in_ref_row;
      end_blob.row_max = in_ref_row;
      end_blob.area = continuing ? {7'd0, run_area} + 15'd1 : 15'd1;
    end
  end

  assign pending_label_now = replaced(pending_label, union_now, absorbed, survivor);
  assign push_pending = run_end & pending_valid & (pending_label_now != end_label);

  // frame end: the last pending run and the end mark enter the queue one cycle later
  logic        final_push;
  logic        frontend_parity;
  logic [7:0]  final_labels;
  logic        final_overflow;
  logic        final_abort;
  logic        final_line_error;
  logic        final_stray;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      run_dropped <= 1'b0;
      run_label <= '0;
      run_row <= '0;
      run_col_min <= '0;
      run_col_max <= '0;
      run_area <= '0;
      pending_valid <= 1'b0;
      pending_label <= '0;
      label_count <= '0;
      frame_overflow <= 1'b0;
      final_push <= 1'b0;
      frontend_parity <= 1'b0;
      final_labels <= '0;
      final_overflow <= 1'b0;
      final_abort <= 1'b0;
      final_line_error <= 1'b0;
      final_stray <= 1'b0;
    end else if (restart) begin
      run_active <= 1'b0;
      run_dropped <= 1'b0;
      pending_valid <= 1'b0;
      label_count <= '0;
      frame_overflow <= 1'b0;
      final_push <= 1'b0;
      frontend_parity <= 1'b0;
    end else begin
      final_push <= beat & in_eof;

      if (final_push) begin
        pending_valid <= 1'b0;
      end else if (run_end) begin
        pending_valid <= 1'b1;
        pending_label <= end_label;
      end else begin
        pending_label <= pending_label_now;
      end

      if (beat) begin
        run_active <= run_takes_pixel & ~last_col;
        run_dropped <= (drop_run | continuing_drop) & ~last_col;
        if (run_takes_pixel) begin
          run_label <= pixel_label;
          run_row <= in_ref_row;
          run_col_max <= in_ref_col;
          if (!continuing) begin
            run_col_min <= in_ref_col;
          end
          run_area <= continuing ? run_area + 8'd1 : 8'd1;
        end
        label_count <= (issue_label & ~in_eof) ? new_label : (in_eof ? 8'd0 : count_now);
        frame_overflow <= ~in_eof & ((in_sof ? 1'b0 : frame_overflow) | drop_run);
      end else begin
        run_label <= replaced(run_label, union_now, absorbed, survivor);
      end

      if (beat & in_eof) begin
        frontend_parity <= ~frontend_parity;
        final_labels <= issue_label ? new_label : count_now;
        final_overflow <= (in_sof ? 1'b0 : frame_overflow) | drop_run;
        final_abort <= in_abort;
        final_line_error <= in_line_error;
        final_stray <= in_stray;
      end
    end
  end

  // the pending run's box loads only at a run's end
  logic pending_clk;

  ptk_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (run_end & ~final_push & ~restart),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_blob <= BLOB_EMPTY;
    end else begin
      pending_blob <= (pending_valid & ~push_pending) ? combine(pending_blob, end_blob) : end_blob;
    end
  end

  // run queue
  logic [1:0]  queue_op [QUEUE_DEPTH];
  logic        queue_end [QUEUE_DEPTH];
  logic [7:0]  queue_target [QUEUE_DEPTH];
  logic [7:0]  queue_source [QUEUE_DEPTH];
  blob_t       queue_blob [QUEUE_DEPTH];
  logic [4:0]  queue_head;
  logic [4:0]  queue_tail;
  logic [5:0]  queue_count;
  logic [7:0]  queue_work;

  logic        push;
  logic [1:0]  push_op;
  logic        push_end;
  logic [7:0]  push_target;
  logic [7:0]  push_source;
  blob_t       push_blob;
  logic [2:0]  push_cost;

  always_comb begin
    push = 1'b0;
    push_op = OP_MERGE;
    push_end = 1'b0;
    push_target = pending_label;
    push_source = absorbed;
    push_blob = pending_blob;
    if (final_push) begin
      push = 1'b1;
      push_op = pending_valid ? OP_MERGE : OP_END;
      push_end = 1'b1;
    end else if (union_now) begin
      push = 1'b1;
      push_op = OP_ABSORB;
      push_target = survivor;
    end else if (push_pending) begin
      push = 1'b1;
    end
  end

  always_comb begin
    push_cost = 3'd0;
    if (push) begin
      case (push_op)
        OP_ABSORB: push_cost = 3'd4;
        OP_END:    push_cost = 3'd1;
        default:   push_cost = push_end ? 3'd3 : 3'd2;
      endcase
    end
  end

  logic        head_valid;
  logic [1:0]  head_op;
  logic        head_end;
  logic [7:0]  head_target;
  logic [7:0]  head_source;
  blob_t       head_blob;

  assign head_valid = (queue_count != 6'd0);
  assign head_op = queue_op[queue_head];
  assign head_end = queue_end[queue_head];
  assign head_target = queue_target[queue_head];
  assign head_source = queue_source[queue_head];
  assign head_blob = queue_blob[queue_head];

  // engine control
  logic        read_issue;
  logic        end_issue;
  logic        pop;
  logic        convert_carry;
  logic        convert_end;
  logic [2:0]  pop_cost;
  logic [1:0]  issue_kind;
  logic [7:0]  issue_label_addr;

  logic        s1_valid;
  logic [1:0]  s1_kind;
  logic [7:0]  s1_label;
  logic [7:0]  s1_survivor;
  logic        s1_forward;
  logic        s1_list;
  blob_t       s1_blob;

  logic        s2_valid;
  logic [1:0]  s2_kind;
  logic [7:0]  s2_label;
  logic [7:0]  s2_survivor;
  logic        s2_forward;
  logic        s2_list;
  blob_t       s2_blob;

  logic        engine_parity;
  logic [7:0]  init_count;
  logic [7:0]  init_target;
  logic        init_done;
  logic        init_write;
  logic [1:0]  handoff_count;

  assign init_target = (engine_parity == frontend_parity) ? label_count : final_labels;
  assign init_done = (init_count == init_target);
  assign init_write = ~init_done & ~s2_valid;

  always_comb begin
    read_issue = 1'b0;
    end_issue = 1'b0;
    pop = 1'b0;
    convert_carry = 1'b0;
    convert_end = 1'b0;
    pop_cost = 3'd0;
    issue_kind = OP_MERGE;
    issue_label_addr = (head_op == OP_ABSORB) ? head_source : head_target;
    if (head_valid) begin
      if (head_op == OP_END) begin
        if (init_done && !s1_valid && !s2_valid && (handoff_count != 2'd2)) begin
          end_issue = 1'b1;
          pop = 1'b1;
          pop_cost = 3'd1;
        end
      end else if (!s2_valid && (issue_label_addr <= init_count)) begin
        read_issue = 1'b1;
        issue_kind = head_op;
        if (head_op == OP_ABSORB) begin
          convert_carry = 1'b1;
          pop_cost = 3'd2;
        end else if (head_end) begin
          convert_end = 1'b1;
          pop_cost = 3'd2;
        end else begin
          pop = 1'b1;
          pop_cost = 3'd2;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      queue_work <= '0;
      throttle <= 1'b0;
    end else if (restart) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      queue_work <= '0;
      throttle <= 1'b0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 5'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 5'd1;
      end
      queue_count <= queue_count + {5'd0, push} - {5'd0, pop};
      queue_work <= queue_work + {5'd0, push_cost} - {5'd0, pop_cost};
      throttle <= (queue_work + {5'd0, push_cost} - {5'd0, pop_cost}) >= 8'(THROTTLE_WORK);
    end
  end

  // queue entries are datapath behind a gate each: the payload loads on its push, the op and target also on a
  // union, which renames matching targets, and at the head, where an op converts
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_queue
    logic push_here;
    logic convert_here;
    logic payload_clk;
    logic state_clk;
    logic [1:0] held_op;
    logic held_end;
    logic [7:0] held_target;
    logic [7:0] held_source;
    blob_t held_blob;

    assign push_here = push & (queue_tail == 5'(index));
    assign convert_here = (convert_carry | convert_end) & (queue_head == 5'(index));

    ptk_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (push_here),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    ptk_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (push_here | union_now | convert_here),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge payload_clk) begin
      held_end <= push_end;
      held_source <= push_source;
      held_blob <= push_blob;
    end

    always_ff @(posedge state_clk) begin
      if (push_here) begin
        held_op <= push_op;
        held_target <= push_target;
      end else begin
        held_target <= replaced(held_target, union_now, absorbed, survivor);
        if (convert_carry && (queue_head == 5'(index))) begin
          held_op <= OP_CARRY;
        end
        if (convert_end && (queue_head == 5'(index))) begin
          held_op <= OP_END;
        end
      end
    end

    assign queue_op[index] = held_op;
    assign queue_end[index] = held_end;
    assign queue_target[index] = held_target;
    assign queue_source[index] = held_source;
    assign queue_blob[index] = held_blob;
  end

  // engine pipeline: read at issue, word captured one cycle later, write two cycles after issue
  logic        forward_new;
  logic [47:0] list_a_read;
  logic [47:0] list_b_read;
  logic [47:0] list_a_capture;
  logic [47:0] list_b_capture;
  logic [15:0] table_read;
  logic [15:0] table_capture;
  blob_t       last_write_blob;
  blob_t       carry_blob;

  assign forward_new = s1_valid & (s1_label == issue_label_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else if (restart) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= read_issue;
      s2_valid <= s1_valid;
    end
  end

  // each stage loads only behind a valid operation, and a list capture only after its memory was accessed
  logic s1_clk;
  logic s2_clk;
  logic list_a_accessed;
  logic list_b_accessed;
  logic list_a_capture_clk;
  logic list_b_capture_clk;
  logic list_a_enable;
  logic list_b_enable;

  ptk_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (read_issue),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  ptk_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_kind <= issue_kind;
    s1_label <= issue_label_addr;
    s1_survivor <= head_target;
    s1_forward <= forward_new;
    s1_list <= engine_parity;
    s1_blob <= head_blob;
  end

  always_ff @(posedge s2_clk) begin
    s2_kind <= s1_kind;
    s2_label <= s1_label;
    s2_survivor <= s1_survivor;
    s2_forward <= s1_forward;
    s2_list <= s1_list;
    s2_blob <= s1_blob;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_a_accessed <= 1'b0;
      list_b_accessed <= 1'b0;
    end else begin
      list_a_accessed <= list_a_enable;
      list_b_accessed <= list_b_enable;
    end
  end

  ptk_clock_gate u_list_a_capture_gate (
    .clk         (clk),
    .enable      (list_a_accessed),
    .test_enable (scan_en),
    .gated_clk   (list_a_capture_clk)
  );

  ptk_clock_gate u_list_b_capture_gate (
    .clk         (clk),
    .enable      (list_b_accessed),
    .test_enable (scan_en),
    .gated_clk   (list_b_capture_clk)
  );

  always_ff @(posedge list_a_capture_clk) begin
    list_a_capture <= list_a_read;
  end

  always_ff @(posedge list_b_capture_clk) begin
    list_b_capture <= list_b_read;
  end

  always_ff @(posedge clk) begin
    table_capture <= table_read;
  end

  // write stage
  blob_t       stored_blob;
  blob_t       base_blob;
  blob_t       write_blob;
  logic [47:0] write_word;
  logic [15:0] table_write_data;
  logic [7:0]  table_write_addr;
  logic        table_write;

  assign stored_blob = entry_blob(s2_list ? list_b_capture[42:0] : list_a_capture[42:0]);

  always_comb begin
    base_blob = BLOB_EMPTY;
    if (s2_forward) begin
      base_blob = last_write_blob;
    end else if (table_capture[8] && (table_capture[9] == s2_list)) begin
      base_blob = stored_blob;
    end
    write_blob = combine(base_blob, s2_blob);
    if (s2_kind == OP_CARRY) begin
      write_blob = combine(base_blob, carry_blob);
    end
    write_word = (s2_kind == OP_ABSORB) ? ABSORBED_WORD : entry_word(write_blob);
  end

  logic write_clk;
  logic carry_clk;

  ptk_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  ptk_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (s2_valid & (s2_kind == OP_ABSORB)),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge write_clk) begin
    last_write_blob <= write_blob;
  end

  always_ff @(posedge carry_clk) begin
    carry_blob <= base_blob;
  end

  // equivalence table word: [7:0] survivor at absorption, [8] entry written, [9] list of the frame, [10] absorbed
  always_comb begin
    table_write = 1'b0;
    table_write_addr = init_count + 8'd1;
    table_write_data = {5'd0, 1'b0, engine_parity, 1'b0, init_count + 8'd1};
    if (s2_valid) begin
      table_write = 1'b1;
      table_write_addr = s2_label;
      table_write_data = {5'd0, s2_kind == OP_ABSORB, s2_list, 1'b1, (s2_kind == OP_ABSORB) ? s2_survivor : s2_label};
    end else if (init_write) begin
      table_write = 1'b1;
    end
  end

  // every entry that the engine reads belongs to a live root of this frame
  always_ff @(posedge clk) begin
    if (s2_valid && !s2_forward) begin
      assert (table_capture[15:11] == 5'd0);
      assert (table_capture[9] == s2_list);
      assert (!table_capture[10]);
      assert (table_capture[7:0] == s2_label);
      assert (!table_capture[8] || ((s2_list ? list_b_capture[47:43] : list_a_capture[47:43]) == 5'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      assert ((queue_count != 6'(QUEUE_DEPTH)) || pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count <= '0;
      engine_parity <= 1'b0;
    end else if (restart) begin
      init_count <= '0;
      engine_parity <= 1'b0;
    end else if (end_issue) begin
      init_count <= '0;
      engine_parity <= ~engine_parity;
    end else if (init_write) begin
      init_count <= init_count + 8'd1;
    end
  end

  ptk_sram_2p_256x16 u_table (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .read_enable  (read_issue),
    .read_addr    (issue_label_addr),
    .read_data    (table_read),
    .write_enable (table_write),
    .write_addr   (table_write_addr),
    .write_data   (table_write_data)
  );

  // blob lists, shared with the tracker by ownership
  logic       tracker_a;
  logic       tracker_b;
  logic       engine_read_a;
  logic       engine_read_b;
  logic       engine_write_a;
  logic       engine_write_b;
  logic [7:0] engine_addr;
  logic       read_select_1;
  logic       read_select_2;

  assign tracker_a = list_read & ~list_read_sel;
  assign tracker_b = list_read & list_read_sel;
  assign engine_read_a = read_issue & ~engine_parity;
  assign engine_read_b = read_issue & engine_parity;
  assign engine_write_a = s2_valid & ~s2_list;
  assign engine_write_b = s2_valid & s2_list;
  assign engine_addr = s2_valid ? s2_label : issue_label_addr;
  assign list_a_enable = tracker_a | engine_read_a | engine_write_a;
  assign list_b_enable = tracker_b | engine_read_b | engine_write_b;

  ptk_sram_1p_256x48 u_list_a (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (list_a_enable),
    .write      (engine_write_a),
    .addr       (engine_write_a | engine_read_a ? engine_addr : list_read_addr),
    .write_data (write_word),
    .write_mask ('1),
    .read_data  (list_a_read)
  );

  ptk_sram_1p_256x48 u_list_b (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (list_b_enable),
    .write      (engine_write_b),
    .addr       (engine_write_b | engine_read_b ? engine_addr : list_read_addr),
    .write_data (write_word),
    .write_mask ('1),
    .read_data  (list_b_read)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select_1 <= 1'b0;
      read_select_2 <= 1'b0;
    end else begin
      read_select_1 <= list_read_sel;
      read_select_2 <= read_select_1;
    end
  end

  assign list_read_data = read_select_2 ? list_b_capture : list_a_capture;

  // handoff queue, two frames deep
  logic        second_list;
  logic [7:0]  second_labels;
  logic        second_overflow;
  logic        second_abort;
  logic        second_line_error;
  logic        second_stray;
  logic [6:0]  second_wall_left;
  logic [6:0]  second_wall_right;
  logic        handoff_take;

  assign handoff_take = handoff_valid & handoff_ready;
  assign handoff_valid = (handoff_count != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handoff_count <= '0;
      handoff_list <= 1'b0;
      handoff_labels <= '0;
      handoff_overflow <= 1'b0;
      handoff_abort <= 1'b0;
      handoff_line_error <= 1'b0;
      handoff_stray <= 1'b0;
      handoff_wall_left <= '0;
      handoff_wall_right <= '0;
      second_list <= 1'b0;
      second_labels <= '0;
      second_overflow <= 1'b0;
      second_abort <= 1'b0;
      second_line_error <= 1'b0;
      second_stray <= 1'b0;
      second_wall_left <= '0;
      second_wall_right <= '0;
    end else if (restart) begin
      handoff_count <= '0;
    end else begin
      handoff_count <= handoff_count + {1'b0, end_issue} - {1'b0, handoff_take};
      if (handoff_take) begin
        handoff_list <= second_list;
        handoff_labels <= second_labels;
        handoff_overflow <= second_overflow;
        handoff_abort <= second_abort;
        handoff_line_error <= second_line_error;
        handoff_stray <= second_stray;
        handoff_wall_left <= second_wall_left;
        handoff_wall_right <= second_wall_right;
      end
      if (end_issue && ((handoff_count == 2'd0) || ((handoff_count == 2'd1) && handoff_take))) begin
        handoff_list <= engine_parity;
        handoff_labels <= final_labels;
        handoff_overflow <= final_overflow;
        handoff_abort <= final_abort;
        handoff_line_error <= final_line_error;
        handoff_stray <= final_stray;
        handoff_wall_left <= wall_left;
        handoff_wall_right <= wall_right;
      end else if (end_issue) begin
        second_list <= engine_parity;
        second_labels <= final_labels;
        second_overflow <= final_overflow;
        second_abort <= final_abort;
        second_line_error <= final_line_error;
        second_stray <= final_stray;
        second_wall_left <= wall_left;
        second_wall_right <= wall_right;
      end
    end
  end

endmodule
