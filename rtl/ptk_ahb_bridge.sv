module ptk_ahb_bridge (
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic        rst_core_pin_n,
  input  logic        scan_en,
  input  logic        scan_mode,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        clk_core,
  input  logic        rst_core_n,

  output logic        reg_write,
  output logic [8:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,

  output logic        read_request,
  output logic [8:0]  read_word_addr,
  output logic        read_cancel,
  input  logic        read_done,
  input  logic [31:0] read_data
);

  logic fabric_request;
  logic core_ack;
  logic [31:0] core_read_word;

  // core-in-reset flag
  // The first two flops are set by the core reset pin itself, so a pulse shorter than a
  // fabric cycle still leaves the flag low for two cycles. They change asynchronously, so
  // two more plain flops resynchronise the flag before any logic reads it.
  logic core_alive_async;
  logic core_alive;

  ptk_reset_sync u_core_reset_seen (
    .clk        (clk_fabric),
    .rst_n      (rst_core_pin_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_alive_async)
  );

  ptk_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_alive_sync (
    .clk      (clk_fabric),
    .rst_n    (rst_fabric_n),
    .async_in (core_alive_async),
    .sync_out (core_alive)
  );

  // acknowledge into the fabric
  // resets high so that a new request waits for a real low acknowledge after a fabric reset
  logic ack_seen;

  ptk_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (clk_fabric),
    .rst_n    (rst_fabric_n),
    .async_in (core_ack),
    .sync_out (ack_seen)
  );

  // fabric transfer state
  typedef enum logic [2:0] {
    FABRIC_IDLE,
    FABRIC_WRITE_DATA,
    FABRIC_WAIT_ACK_LOW,
    FABRIC_PENDING,
    FABRIC_ERROR
  } fabric_state_t;

  fabric_state_t fabric_state;
  fabric_state_t fabric_state_next;
  logic fabric_request_next;
  logic hreadyout_next;
  logic hresp_next;
  logic address_phase;
  logic held_write;

  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1] & (fabric_state == FABRIC_IDLE);

  always_comb begin
    fabric_state_next = fabric_state;
    fabric_request_next = fabric_request;
    hreadyout_next = ahb_hreadyout;
    hresp_next = ahb_hresp;
    case (fabric_state)
      FABRIC_IDLE: begin
        hreadyout_next = 1'b1;
        hresp_next = 1'b0;
        if (address_phase) begin
          hreadyout_next = 1'b0;
          if (!core_alive) begin
            fabric_state_next = FABRIC_ERROR;
            hresp_next = 1'b1;
          end else if (ahb_hwrite) begin
            fabric_state_next = FABRIC_WRITE_DATA;
          end else if (!ack_seen) begin
            fabric_state_next = FABRIC_PENDING;
            fabric_request_next = 1'b1;
          end else begin
            fabric_state_next = FABRIC_WAIT_ACK_LOW;
          end
        end
      end
      FABRIC_WRITE_DATA, FABRIC_WAIT_ACK_LOW: begin
        if (!core_alive) begin
          fabric_state_next = FABRIC_ERROR;
          hresp_next = 1'b1;
        end else if (!ack_seen) begin
          fabric_state_next = FABRIC_PENDING;
          fabric_request_next = 1'b1;
        end else begin
          fabric_state_next = FABRIC_WAIT_ACK_LOW;
        end
      end
      FABRIC_PENDING: begin
        if (!core_alive) begin
          fabric_state_next = FABRIC_ERROR;
          fabric_request_next = 1'b0;
          hresp_next = 1'b1;
        end else if (ack_seen) begin
          fabric_state_next = FABRIC_IDLE;
          fabric_request_next = 1'b0;
          hreadyout_next = 1'b1;
        end
      end
      FABRIC_ERROR: begin
        fabric_state_next = FABRIC_IDLE;
        hreadyout_next = 1'b1;
      end
      default: begin
        fabric_state_next = FABRIC_IDLE;
        fabric_request_next = 1'b0;
        hreadyout_next = 1'b1;
        hresp_next = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      fabric_state <= FABRIC_IDLE;
      fabric_request <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      fabric_state <= fabric_state_next;
      fabric_request <= fabric_request_next;
      ahb_hreadyout <= hreadyout_next;
      ahb_hresp <= hresp_next;
    end
  end

  // holding registers
  // Capture is blocked while the fabric reset is asserted, because the core may still be
  // executing the request that the reset dropped and reads these registers directly.
  logic address_clk;
  logic write_data_clk;
  logic [9:0] held_address;
  logic [31:0] held_write_data;

  ptk_clock_gate u_address_gate (
    .clk         (clk_fabric),
    .enable      (address_phase & rst_fabric_n),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    held_address <= ahb_haddr[11:2];
    held_write <= ahb_hwrite;
  end

  ptk_clock_gate u_write_data_gate (
    .clk         (clk_fabric),
    .enable      (fabric_state == FABRIC_WRITE_DATA),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    held_write_data <= ahb_hwdata;
  end

  // read data to the bus
  logic read_word_clk;

  ptk_clock_gate u_read_word_gate (
    .clk         (clk_fabric),
    .enable      ((fabric_state == FABRIC_PENDING) & ack_seen & core_alive & ~held_write),
    .test_enable (scan_en),
    .gated_clk   (read_word_clk)
  );

  always_ff @(posedge read_word_clk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      ahb_hrdata <= 32'd0;
    end else begin
      ahb_hrdata <= core_read_word;
    end
  end

  // request into the core
  // resets high so that a request left high across a core reset gives no rising edge
  logic request_seen;
  logic request_last;
  logic execute;

  ptk_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (fabric_request),
    .sync_out (request_seen)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_last <= 1'b1;
    end else begin
      request_last <= request_seen;
    end
  end

  assign execute = request_seen & ~request_last;

  // core execution
  logic history_access;
  logic register_read;
  logic history_wait;

  assign history_access = held_address[9];
  assign reg_address = held_address[8:0];
  assign reg_write_data = held_write_data;
  assign read_word_addr = held_address[8:0];
  assign reg_write = execute & held_write & ~history_access;
  assign register_read = execute & ~held_write & ~history_access;
  assign read_request = execute & ~held_write & history_access;
  assign read_cancel = history_wait & ~request_seen;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      history_wait <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      history_wait <= request_seen & (read_request | (history_wait & ~read_done));
      core_ack <= request_seen & (core_ack | (execute & ~read_request) | (history_wait & read_done));
    end
  end

  logic core_word_clk;

  ptk_clock_gate u_core_word_gate (
    .clk         (clk_core),
    .enable      (register_read | (history_wait & read_done)),
    .test_enable (scan_en),
    .gated_clk   (core_word_clk)
  );

  always_ff @(posedge core_word_clk) begin
    core_read_word <= register_read ? reg_read_data : read_data;
  end

endmodule
