module bridge_miter (
  input  logic        clk_core_toggle,
  input  logic        clk_fabric_toggle,
  input  logic        rst_core_pin_n,
  input  logic        rst_fabric_pin_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  input  logic [31:0] reg_read_data,
  input  logic        read_done,
  input  logic [31:0] read_data
);

  // clocks as toggles of the global step, at least one edge in every step
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;

  always @($global_clock) begin
    clk_core   <= clk_core ^ clk_core_toggle;
    clk_fabric <= clk_fabric ^ clk_fabric_toggle;
  end

  always @* assume (clk_core_toggle | clk_fabric_toggle);

  logic core_rise;
  logic fabric_rise;

  assign core_rise   = clk_core_toggle & ~clk_core;
  assign fabric_rise = clk_fabric_toggle & ~clk_fabric;

  // 117.6 MHz against 60 MHz: one or two core edges in every fabric cycle,
  // three or four in every two
  logic [2:0] core_count = 3'd0;
  logic [2:0] core_count_last = 3'd2;
  logic       fabric_started = 1'b0;

  always @($global_clock) begin
    if (fabric_rise) begin
      core_count      <= 3'd0;
      core_count_last <= core_count + {2'b00, core_rise};
      fabric_started  <= 1'b1;
    end else if (core_rise) begin
      core_count <= core_count + 3'd1;
    end
  end

  always @* begin
    if (fabric_rise & fabric_started) begin
      assume (core_count + {2'b00, core_rise} >= 3'd1);
      assume (core_count + {2'b00, core_rise} <= 3'd2);
      assume (core_count + {2'b00, core_rise} + core_count_last >= 3'd3);
    end
    if (~fabric_rise) begin
      assume (core_count + {2'b00, core_rise} <= 3'd2);
    end
  end

  // both resets start asserted and stay low for three fabric cycles or more
  logic       started = 1'b0;
  logic [1:0] core_low_edges = 2'd0;
  logic [1:0] fabric_low_edges = 2'd0;
  logic       core_pin_last = 1'b0;
  logic       fabric_pin_last = 1'b0;

  always @($global_clock) begin
    started         <= 1'b1;
    core_pin_last   <= rst_core_pin_n;
    fabric_pin_last <= rst_fabric_pin_n;
    if (rst_core_pin_n) begin
      core_low_edges <= 2'd0;
    end else if (fabric_rise & (core_low_edges != 2'd3)) begin
      core_low_edges <= core_low_edges + 2'd1;
    end
    if (rst_fabric_pin_n) begin
      fabric_low_edges <= 2'd0;
    end else if (fabric_rise & (fabric_low_edges != 2'd3)) begin
      fabric_low_edges <= fabric_low_edges + 2'd1;
    end
  end

  always @* begin
    if (!started) begin
      assume (!rst_core_pin_n);
      assume (!rst_fabric_pin_n);
    end
    if (rst_core_pin_n & ~core_pin_last) begin
      assume (core_low_edges == 2'd3);
    end
    if (rst_fabric_pin_n & ~fabric_pin_last) begin
      assume (fabric_low_edges == 2'd3);
    end
  end

  // reset synchronisers of the top
  logic rst_core_sync_n;
  logic rst_fabric_sync_n;

  ptk_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_pin_n),
    .scan_mode  (1'b0),
    .rst_sync_n (rst_core_sync_n)
  );

  ptk_reset_sync u_fabric_reset (
    .clk        (clk_fabric),
    .rst_n      (rst_fabric_pin_n),
    .scan_mode  (1'b0),
    .rst_sync_n (rst_fabric_sync_n)
  );

  // original and changed bridge on the same inputs
  logic [31:0] hrdata [2];
  logic        hreadyout [2];
  logic        hresp [2];
  logic        reg_write [2];
  logic [8:0]  reg_address [2];
  logic [31:0] reg_write_data [2];
  logic        read_request [2];
  logic [8:0]  read_word_addr [2];
  logic        read_cancel [2];

  ptk_ahb_bridge u_original (
    .clk_fabric     (clk_fabric),
    .rst_fabric_n   (rst_fabric_sync_n),
    .rst_core_pin_n (rst_core_pin_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (hrdata[0]),
    .ahb_hreadyout  (hreadyout[0]),
    .ahb_hresp      (hresp[0]),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .reg_write      (reg_write[0]),
    .reg_address    (reg_address[0]),
    .reg_write_data (reg_write_data[0]),
    .reg_read_data  (reg_read_data),
    .read_request   (read_request[0]),
    .read_word_addr (read_word_addr[0]),
    .read_cancel    (read_cancel[0]),
    .read_done      (read_done),
    .read_data      (read_data)
  );

  ptk_ahb_bridge_changed u_changed (
    .clk_fabric     (clk_fabric),
    .rst_fabric_n   (rst_fabric_sync_n),
    .rst_core_pin_n (rst_core_pin_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (hrdata[1]),
    .ahb_hreadyout  (hreadyout[1]),
    .ahb_hresp      (hresp[1]),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .reg_write      (reg_write[1]),
    .reg_address    (reg_address[1]),
    .reg_write_data (reg_write_data[1]),
    .reg_read_data  (reg_read_data),
    .read_request   (read_request[1]),
    .read_word_addr (read_word_addr[1]),
    .read_cancel    (read_cancel[1]),
    .read_done      (read_done),
    .read_data      (read_data)
  );

  // every output in every step
`ifndef CANCEL_NEVER
  always @* begin
    if (started) begin
      assert (hrdata[0] == hrdata[1]);
      assert (hreadyout[0] == hreadyout[1]);
      assert (hresp[0] == hresp[1]);
      assert (reg_write[0] == reg_write[1]);
      assert (reg_address[0] == reg_address[1]);
      assert (reg_write_data[0] == reg_write_data[1]);
      assert (read_request[0] == read_request[1]);
      assert (read_word_addr[0] == read_word_addr[1]);
      assert (read_cancel[0] == read_cancel[1]);
    end
  end

`else
  // a history read dropped by the fabric reset, which must be reached
  always @* begin
    if (started) begin
      assert (!read_cancel[0]);
    end
  end
`endif

endmodule
