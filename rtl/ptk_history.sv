module ptk_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,

  input  logic        record_push,
  input  logic [63:0] record_data,
  output logic        history_ready,

  input  logic        read_request,
  input  logic [8:0]  read_word_addr,
  input  logic        read_cancel,
  output logic        read_done,
  output logic [31:0] read_data,

  output logic [8:0]  history_count,
  output logic [7:0]  history_next
);

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_WRITE_LOW,
    PORT_WRITE_HIGH,
    PORT_READ_FIRST,
    PORT_READ_HIGH
  } port_state_t;

  port_state_t port_state;
  port_state_t port_state_next;

  // port arbitration, one record at a time
  logic read_pending;
  logic read_active;
  logic read_both;
  logic [8:0] read_address;
  logic port_free;
  logic issue_read;

  assign port_free = (port_state == PORT_IDLE)
                   | (port_state == PORT_WRITE_HIGH)
                   | (port_state == PORT_READ_HIGH)
                   | ((port_state == PORT_READ_FIRST) & ~read_both);
  assign history_ready = port_free;
  assign issue_read = port_free & ~record_push & read_pending & ~read_cancel;

  always_comb begin
    port_state_next = PORT_IDLE;
    if (port_free & record_push) begin
      port_state_next = PORT_WRITE_LOW;
    end else if (port_state == PORT_WRITE_LOW) begin
      port_state_next = PORT_WRITE_HIGH;
    end else if ((port_state == PORT_READ_FIRST) & read_both) begin
      port_state_next = PORT_READ_HIGH;
    end else if (issue_read) begin
      port_state_next = PORT_READ_FIRST;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_state <= PORT_IDLE;
    end else begin
      port_state <= port_state_next;
    end
  end

  // record buffer
  logic record_clk;
  logic [63:0] record_buffer;

  ptk_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_push),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_buffer <= record_data;
  end

  // write pointer and count
  logic [7:0] next_slot;
  logic [8:0] record_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_slot <= 8'd0;
      record_count <= 9'd0;
    end else if (port_state == PORT_WRITE_HIGH) begin
      next_slot <= next_slot + 8'd1;
      if (!record_count[8]) begin
        record_count <= record_count + 9'd1;
      end
    end
  end

  assign history_next = next_slot;
  assign history_count = record_count;

  // macro
  logic memory_enable;
  logic memory_write;
  logic [8:0] memory_addr;
  logic [31:0] memory_write_data;
  logic [31:0] memory_read_data;

  assign memory_enable = (port_state != PORT_IDLE);
  assign memory_write = (port_state == PORT_WRITE_LOW) | (port_state == PORT_WRITE_HIGH);
  assign memory_addr = memory_write ? {next_slot, port_state == PORT_WRITE_HIGH}
                                    : {read_address[8:1], read_address[0] | (port_state == PORT_READ_HIGH)};
  assign memory_write_data = (port_state == PORT_WRITE_HIGH) ? record_buffer[63:32] : record_buffer[31:0];

  ptk_sram_1p_512x32 u_memory (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (memory_enable),
    .write      (memory_write),
    .addr       (memory_addr),
    .write_data (memory_write_data),
    .write_mask ('1),
    .read_data  (memory_read_data)
  );

  // read word straight from the macro
  logic [31:0] read_capture;

  always_ff @(posedge clk) begin
    read_capture <= memory_read_data;
  end

  // read tags, two stages behind the port
  logic tag1_valid;
  logic tag1_first;
  logic tag1_last;
  logic tag2_valid;
  logic tag2_first;
  logic tag2_last;
  logic port_reading;

  assign port_reading = (port_state == PORT_READ_FIRST) | (port_state == PORT_READ_HIGH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag1_first <= 1'b0;
      tag1_last <= 1'b0;
      tag2_valid <= 1'b0;
      tag2_first <= 1'b0;
      tag2_last <= 1'b0;
    end else begin
      tag1_valid <= port_reading & read_active & ~read_cancel;
      tag1_first <= (port_state == PORT_READ_FIRST);
      tag1_last <= (port_state == PORT_READ_HIGH) | ~read_both;
      tag2_valid <= tag1_valid & ~read_cancel;
      tag2_first <= tag1_first;
      tag2_last <= tag1_last;
    end
  end

  // kept high word
  logic kept_valid;
  logic [7:0] kept_slot;
  logic kept_hit;
  logic keep_capture;

  assign kept_hit = read_word_addr[0] & kept_valid & (kept_slot == read_word_addr[8:1]);
  assign keep_capture = tag2_valid & ~tag2_first & ~read_cancel;

  logic kept_clk;
  logic [31:0] kept_word;

  ptk_clock_gate u_kept_gate (
    .clk         (clk),
    .enable      (keep_capture),
    .test_enable (scan_en),
    .gated_clk   (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    kept_word <= read_capture;
  end

  // request bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_active <= 1'b0;
      read_both <= 1'b0;
      read_address <= 9'd0;
      kept_valid <= 1'b0;
      kept_slot <= 8'd0;
    end else begin
      if (read_request) begin
        read_pending <= ~kept_hit;
        read_active <= ~kept_hit;
        read_both <= ~read_word_addr[0];
        read_address <= read_word_addr;
        kept_valid <= 1'b0;
      end else if (read_cancel) begin
        read_pending <= 1'b0;
        read_active <= 1'b0;
      end else begin
        if (issue_read) begin
          read_pending <= 1'b0;
        end
        if (tag2_valid & tag2_last) begin
          read_active <= 1'b0;
        end
        if (keep_capture & read_both) begin
          kept_valid <= 1'b1;
          kept_slot <= read_address[8:1];
        end
      end
    end
  end

  // answer to the bridge
  logic answer_from_kept;
  logic answer_from_memory;
  logic answer_clk;

  assign answer_from_kept = read_request & kept_hit;
  assign answer_from_memory = tag2_valid & tag2_first & ~read_cancel;

  ptk_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_from_kept | answer_from_memory),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    read_data <= answer_from_kept ? kept_word : read_capture;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= answer_from_kept | (tag2_valid & tag2_last & ~read_cancel);
    end
  end

endmodule
