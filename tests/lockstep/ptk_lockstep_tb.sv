module ptk_lockstep_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_DETECT = 12'h004;
  localparam logic [11:0] ADDRESS_WINDOW = 12'h008;
  localparam logic [11:0] ADDRESS_RANGE = 12'h00C;
  localparam logic [11:0] ADDRESS_ERRORS = 12'h020;
  localparam logic [11:0] ADDRESS_RECORDS = 12'h800;

  localparam int ROWS = 128;
  localparam int COLUMNS = 128;
  localparam int FRAME_PIXELS = ROWS * COLUMNS;
  localparam int STREAM_DEPTH = 1 << 19;
  localparam int CONFIG_DEPTH = 512;
  localparam real FABRIC_PERIOD_NS = 16.666;

  // scene of the generated frames, as in the case generator
  localparam int MENISCUS = 30;
  localparam int LEFT_WALL = 20;
  localparam int RIGHT_WALL = 108;
  localparam int PARTICLES = 40;

  // shared inputs
  logic        clk_core;
  logic        rst_core_n;
  logic        clk_fabric;
  logic        rst_fabric_n;
  logic [7:0]  s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tuser;
  logic        s_axis_tlast;
  logic        m_axis_tready;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        scan_en;
  logic        scan_mode;
  logic [8:0]  scan_in;

  // outputs of release 1.3 and of the working tree
  logic        ref_s_axis_tready;
  logic [63:0] ref_m_axis_tdata;
  logic        ref_m_axis_tvalid;
  logic        ref_m_axis_tlast;
  logic [31:0] ref_ahb_hrdata;
  logic        ref_ahb_hreadyout;
  logic        ref_ahb_hresp;
  logic [8:0]  ref_scan_out;
  logic        dut_s_axis_tready;
  logic [63:0] dut_m_axis_tdata;
  logic        dut_m_axis_tvalid;
  logic        dut_m_axis_tlast;
  logic [31:0] dut_ahb_hrdata;
  logic        dut_ahb_hreadyout;
  logic        dut_ahb_hresp;
  logic [8:0]  dut_scan_out;

  ref13_ptk ref13 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (ref_s_axis_tready),
    .m_axis_tdata  (ref_m_axis_tdata),
    .m_axis_tvalid (ref_m_axis_tvalid),
    .m_axis_tlast  (ref_m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ref_ahb_hrdata),
    .ahb_hreadyout (ref_ahb_hreadyout),
    .ahb_hresp     (ref_ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (ref_scan_out)
  );

  ptk dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (dut_s_axis_tready),
    .m_axis_tdata  (dut_m_axis_tdata),
    .m_axis_tvalid (dut_m_axis_tvalid),
    .m_axis_tlast  (dut_m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (dut_ahb_hrdata),
    .ahb_hreadyout (dut_ahb_hreadyout),
    .ahb_hresp     (dut_ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (dut_scan_out)
  );

  // run settings
  string       run_name = "random";
  string       case_name = "";
  string       case_root = "tests/cases";
  int unsigned seed = 1;
  int          frame_limit = 6;
  int          mismatch_limit = 1;
  real         core_period_ns = 8.5;
  real         fabric_start_ns = 3.1;
  longint      watchdog_cycles = 0;
  bit          stimulus_failed = 1'b0;
  string       stimulus_message = "";

  // run state
  bit     line_noise = 1'b1;
  longint core_cycle = 0;
  longint fabric_cycle = 0;
  bit     comparing = 1'b0;
  int     mismatches = 0;
  string  first_mismatch = "";
  longint core_cycles_compared = 0;
  longint fabric_cycles_compared = 0;
  longint core_resets = 0;
  longint fabric_resets = 0;

  function automatic void stimulus_fail(input string message);
    if (!stimulus_failed) stimulus_message = message;
    stimulus_failed = 1'b1;
    $display("[%0d] stimulus: %s", core_cycle, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", core_cycle, message);
  endfunction

  // clocks
  initial begin
    clk_core = 1'b0;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    if (core_period_ns < 1.0) core_period_ns = 8.5;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_fabric = 1'b0;
    void'($value$plusargs("fabric_start_ns=%f", fabric_start_ns));
    #(fabric_start_ns);
    forever #(FABRIC_PERIOD_NS / 2.0) clk_fabric = ~clk_fabric;
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_fabric) fabric_cycle <= fabric_cycle + 1;

  // comparison of every output, at the falling edge of either clock
  function automatic void compare(input string port, input logic [63:0] reference, input logic [63:0] working);
    string line;
    if (reference === working) return;
    mismatches++;
    line = $sformatf("%.3f ns (clk_core cycle %0d, clk_fabric cycle %0d), port %s: release 1.3 %0h, working %0h",
                     $realtime, core_cycle, fabric_cycle, port, reference, working);
    if (mismatches == 1) first_mismatch = line;
    if (mismatches <= mismatch_limit) $display("MISMATCH %s", line);
  endfunction

  function automatic void compare_outputs();
    compare("s_axis_tready", 64'(ref_s_axis_tready), 64'(dut_s_axis_tready));
    compare("m_axis_tvalid", 64'(ref_m_axis_tvalid), 64'(dut_m_axis_tvalid));
    compare("m_axis_tlast", 64'(ref_m_axis_tlast), 64'(dut_m_axis_tlast));
    compare("m_axis_tdata", ref_m_axis_tdata, dut_m_axis_tdata);
    compare("ahb_hreadyout", 64'(ref_ahb_hreadyout), 64'(dut_ahb_hreadyout));
    compare("ahb_hresp", 64'(ref_ahb_hresp), 64'(dut_ahb_hresp));
    compare("ahb_hrdata", 64'(ref_ahb_hrdata), 64'(dut_ahb_hrdata));
    compare("scan_out", 64'(ref_scan_out), 64'(dut_scan_out));
  endfunction

  always @(negedge clk_core) begin
    if (comparing) begin
      compare_outputs();
      core_cycles_compared++;
      if (mismatches >= mismatch_limit) finish_run();
    end
  end

  always @(negedge clk_fabric) begin
    if (comparing) begin
      compare_outputs();
      fabric_cycles_compared++;
      if (mismatches >= mismatch_limit) finish_run();
    end
  end

  // identical start contents of every memory in both tops
  task automatic fill_memories();
    logic [63:0] word;
    for (int address = 0; address < 512; address++) begin
      word = {$urandom, $urandom};
      ref13.u_background.g_bank[0].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
      dut.u_background.g_bank[0].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
      word = {$urandom, $urandom};
      ref13.u_background.g_bank[1].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
      dut.u_background.g_bank[1].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
      word = {$urandom, $urandom};
      ref13.u_background.g_bank[2].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
      dut.u_background.g_bank[2].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
      word = {$urandom, $urandom};
      ref13.u_background.g_bank[3].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
      dut.u_background.g_bank[3].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
      word = {32'h0, $urandom};
      ref13.u_history.u_memory.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = word[31:0];
      dut.u_history.u_memory.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = word[31:0];
    end
    for (int address = 0; address < 256; address++) begin
      word = {$urandom, $urandom};
      ref13.u_labeler.u_list_a.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = word[47:0];
      dut.u_labeler.u_list_a.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = word[47:0];
      word = {$urandom, $urandom};
      ref13.u_labeler.u_list_b.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = word[47:0];
      dut.u_labeler.u_list_b.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = word[47:0];
      word = {32'h0, $urandom};
      ref13.u_labeler.u_table.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = word[15:0];
      dut.u_labeler.u_table.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = word[15:0];
    end
  endtask

  // AHB-Lite master: a queue of directed transfers first, random ones between them, pipelined
  // address phases, and a second slave on the same bus whose wait states hold ahb_hready low
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    bit          directed;
  } transfer_t;

  transfer_t   bus_queue [$];
  bit          bus_random = 1'b0;
  int          bus_rate = 8;
  bit          bus_config_writes = 1'b0;
  int          bus_extra_hold = 0;
  bit          bus_fabric_reset_seen = 1'b0;
  longint      fabric_release_cycle = -100;
  longint      core_release_cycle = -100;
  bit          core_release_pending = 1'b0;
  bit          address_pending = 1'b0;
  bit          address_to_us = 1'b0;
  transfer_t   address_transfer;
  bit          data_active = 1'b0;
  bit          data_to_us = 1'b0;
  transfer_t   data_transfer;
  int          other_wait = 0;
  bit          other_ready = 1'b1;
  bit          edge_hready = 1'b1;
  bit          edge_hresp = 1'b0;
  bit          edge_seen = 1'b0;
  int          directed_in_flight = 0;
  int          last_history_slot = -1;
  longint      bus_okay = 0;
  longint      bus_errors = 0;
  longint      bus_writes = 0;
  longint      bus_other = 0;
  longint      bus_idle_selected = 0;
  longint      bus_first_edge_accesses = 0;

  assign ahb_hready = (data_active && data_to_us) ? ref_ahb_hreadyout : other_ready;

  always @(posedge clk_fabric) begin
    edge_hready <= ahb_hready;
    edge_hresp <= ref_ahb_hresp;
    edge_seen <= 1'b1;
  end

  always @(negedge rst_fabric_n) bus_fabric_reset_seen = 1'b1;

  function automatic transfer_t random_transfer();
    transfer_t transfer;
    int pick;
    int slot;
    transfer.directed = 1'b0;
    transfer.write = ($urandom_range(0, 99) < 30);
    transfer.data = $urandom;
    pick = $urandom_range(0, 99);
    if (!transfer.write) begin
      if (pick < 45) begin
        transfer.address = 12'(4 * $urandom_range(0, 10));
      end else if (pick < 52) begin
        transfer.address = 12'($urandom_range(12'h028, 12'h7FF));
      end else begin
        // history words, low then high of one slot more often than not
        slot = (last_history_slot >= 0 && $urandom_range(0, 99) < 60) ? last_history_slot : $urandom_range(0, 255);
        transfer.address = ADDRESS_RECORDS + 12'(8 * slot) + (slot == last_history_slot ? 12'h4 : 12'h0);
        if ($urandom_range(0, 99) < 25) transfer.address[2] = ~transfer.address[2];
        last_history_slot = (slot == last_history_slot) ? -1 : slot;
      end
    end else begin
      if (pick < 35) begin
        transfer.address = ADDRESS_ERRORS;
      end else if (pick < 55) begin
        transfer.address = 12'(4 * $urandom_range(4, 9));
      end else if (pick < 72) begin
        transfer.address = 12'($urandom_range(12'h028, 12'h7FF));
      end else if (pick < 96 || !bus_config_writes) begin
        transfer.address = 12'($urandom_range(12'h800, 12'hFFF));
      end else if (pick < 97) begin
        transfer.address = ADDRESS_DETECT;
        transfer.data = random_detect();
      end else if (pick < 98 && $urandom_range(0, 1) == 0) begin
        transfer.address = ADDRESS_WINDOW;
        transfer.data = random_window();
      end else if (pick < 98) begin
        transfer.address = ADDRESS_RANGE;
        transfer.data = $urandom_range(0, 99) < 80 ? 32'($urandom_range(0, 6)) : $urandom;
      end else begin
        // enable stays 1, so a random write never stops the run
        transfer.address = ADDRESS_CTRL;
        transfer.data = random_ctrl();
      end
    end
    // the low address bits and the size are not used
    if ($urandom_range(0, 99) < 10) transfer.address[1:0] = 2'($urandom);
    return transfer;
  endfunction

  function automatic void bus_push(input bit write, input logic [11:0] address, input logic [31:0] data);
    transfer_t transfer;
    transfer.write = write;
    transfer.address = address;
    transfer.data = data;
    transfer.directed = 1'b1;
    bus_queue.push_back(transfer);
  endfunction

  function automatic void bus_present_idle();
    address_pending = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hsize = 3'b010;
    if (!line_noise) return;
    ahb_hwrite = 1'(($urandom & 1));
    ahb_haddr = 12'($urandom);
    ahb_hsize = 3'($urandom);
    // IDLE or BUSY with ahb_hsel high is no transfer
    if ($urandom_range(0, 99) < 5) begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'($urandom_range(0, 1));
      bus_idle_selected++;
    end
  endfunction

  function automatic void bus_present(input transfer_t transfer, input bit to_us);
    address_pending = 1'b1;
    address_to_us = to_us;
    address_transfer = transfer;
    ahb_hsel = to_us;
    ahb_htrans = ($urandom_range(0, 99) < 20) ? 2'b11 : 2'b10;
    ahb_haddr = transfer.address;
    ahb_hwrite = transfer.write;
    ahb_hsize = ($urandom_range(0, 99) < 80) ? 3'b010 : 3'($urandom);
  endfunction

  function automatic void bus_clear();
    address_pending = 1'b0;
    data_active = 1'b0;
    data_to_us = 1'b0;
    other_wait = 0;
    other_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hwdata = '0;
    directed_in_flight = 0;
  endfunction

  always @(negedge clk_fabric) begin
    if (!rst_fabric_n || bus_fabric_reset_seen) begin
      // a master on the fabric reset drops its transfer; a directed one is sent again
      if (data_active && data_to_us && data_transfer.directed) bus_queue.push_front(data_transfer);
      if (address_pending && address_to_us && address_transfer.directed) bus_queue.push_front(address_transfer);
      bus_clear();
      bus_fabric_reset_seen = !rst_fabric_n;
      // a transfer queued for the release goes at the first edge that the master may use
      bus_extra_hold = (bus_queue.size() != 0 || $urandom_range(0, 99) < 50) ? 0 : $urandom_range(1, 3);
    end else if (edge_seen) begin
      // outcome of the rising edge just past
      if (edge_hready) begin
        if (data_active && data_to_us) begin
          if (edge_hresp) begin
            bus_errors++;
            if (data_transfer.directed) bus_queue.push_front(data_transfer);
          end else begin
            bus_okay++;
            if (data_transfer.write) bus_writes++;
            if (data_transfer.write && data_transfer.address[11:2] <= 10'd3)
              note($sformatf("register %h written with %h", {data_transfer.address[11:2], 2'b00}, data_transfer.data));
          end
          if (data_transfer.directed) directed_in_flight--;
        end
        data_active = address_pending;
        data_to_us = address_to_us;
        data_transfer = address_transfer;
        if (address_pending && !address_to_us) begin
          other_wait = ($urandom_range(0, 99) < 50) ? 0 : $urandom_range(1, 4);
          bus_other++;
        end
        address_pending = 1'b0;
      end else if (data_active && !data_to_us && other_wait > 0) begin
        other_wait--;
      end
    end
    // next address phase, once the last one was taken; a master released from the same reset pin
    // presents its first address for the first rising edge after the release that a falling edge precedes
    if (rst_fabric_n && edge_seen) begin
      if (!address_pending) begin
        if (fabric_cycle - fabric_release_cycle < bus_extra_hold) begin
          bus_present_idle();
        end else if (bus_queue.size() != 0) begin
          bus_present(bus_queue.pop_front(), 1'b1);
          directed_in_flight++;
        end else if (bus_random && $urandom_range(0, 99) < bus_rate) begin
          bus_present(random_transfer(), $urandom_range(0, 99) < 85);
        end else begin
          bus_present_idle();
        end
        if (address_pending && address_to_us) begin
          if (fabric_cycle - fabric_release_cycle == 0 && fabric_resets != 0) bus_first_edge_accesses++;
          if (core_release_pending && fabric_cycle - core_release_cycle <= 1 && core_resets != 0) bus_first_edge_accesses++;
          core_release_pending = 1'b0;
        end
      end

      other_ready = !(data_active && !data_to_us) || other_wait == 0;
      ahb_hwdata = (data_active && data_transfer.write) ? data_transfer.data : line_noise ? $urandom : '0;
    end
  end

  always @(posedge rst_fabric_n) fabric_release_cycle = fabric_cycle;

  always @(posedge rst_core_n) begin
    core_release_cycle = fabric_cycle;
    core_release_pending = 1'b1;
  end

  function automatic bit bus_idle();
    return bus_queue.size() == 0 && directed_in_flight == 0;
  endfunction

  // register values of a run
  logic [31:0] config_ctrl;
  logic [31:0] config_detect;
  logic [31:0] config_window;
  logic [31:0] config_range;

  function automatic logic [31:0] random_detect();
    if ($urandom_range(0, 99) < 5) return $urandom;
    return {7'd0, 9'($urandom_range(12, 64)), 8'($urandom_range(1, 6)), 8'($urandom_range(14, 40))};
  endfunction

  function automatic logic [31:0] random_window();
    if ($urandom_range(0, 99) < 5) return $urandom;
    return {1'b0, 7'($urandom_range(56, 72)), 1'b0, 7'($urandom_range(MENISCUS - 4, MENISCUS + 4)),
            1'b0, 7'($urandom_range(40, 127)), 1'b0, 7'($urandom_range(0, 20))};
  endfunction

  // a new learn_frames would turn every later frame into a learning frame, so it stays
  function automatic logic [31:0] random_ctrl();
    return {20'($urandom), 4'($urandom_range(1, 4)), config_ctrl[7:4], 3'($urandom), 1'b1};
  endfunction

  task automatic configure();
    bus_push(1'b0, 12'h010, '0);
    bus_push(1'b1, ADDRESS_DETECT, config_detect);
    bus_push(1'b1, ADDRESS_WINDOW, config_window);
    bus_push(1'b1, ADDRESS_RANGE, config_range);
    bus_push(1'b1, ADDRESS_CTRL, config_ctrl);
    bus_push(1'b0, ADDRESS_CTRL, '0);
  endtask

  task automatic wait_bus_idle();
    while (!bus_idle()) @(negedge clk_fabric);
  endtask

  // case files, read as the testbench reads them
  logic [31:0] meta_words [8];
  logic [31:0] config_words [CONFIG_DEPTH];
  logic [31:0] stream_words [STREAM_DEPTH];
  int          stream_beats = 0;
  int          config_lines = 0;

  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name, "/"};
    for (int i = 0; i < 8; i++) meta_words[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "meta.hex"}, meta_words);
    if (meta_words[0] === 32'hFFFF_FFFF || meta_words[1] === 32'hFFFF_FFFF) begin
      stimulus_fail($sformatf("case %s: meta.hex missing or short", name));
      finish_run();
    end
    stream_beats = int'(meta_words[0]);
    config_lines = int'(meta_words[1]);
    if (stream_beats > STREAM_DEPTH || stream_beats == 0 || config_lines == 0 || 2 * config_lines > CONFIG_DEPTH) begin
      stimulus_fail($sformatf("case %s: sizes out of range in meta.hex", name));
      finish_run();
    end
    config_words[2 * config_lines - 1] = 32'hFFFF_FFFF;
    stream_words[stream_beats - 1] = 32'hFFFF_FFFF;
    $readmemh({folder, "config.hex"}, config_words);
    $readmemh({folder, "stream.hex"}, stream_words);
    if (config_words[2 * config_lines - 1] === 32'hFFFF_FFFF || stream_words[stream_beats - 1] === 32'hFFFF_FFFF) begin
      stimulus_fail($sformatf("case %s: config.hex or stream.hex short", name));
      finish_run();
    end
    note($sformatf("case %s: %0d beats, %0d register writes", name, stream_beats, config_lines));
  endtask

  task automatic configure_case();
    for (int i = 0; i < config_lines; i++) bus_push(1'b1, config_words[2 * i][11:0], config_words[2 * i + 1]);
  endtask

  // generated frames: the vial, moving particles of random shape, patterns that stress the labeler,
  // and the faults of the stream format
  logic [7:0] image [FRAME_PIXELS];
  int  particle_row [PARTICLES];
  int  particle_column [PARTICLES];
  int  particle_row_step [PARTICLES];
  int  particle_column_step [PARTICLES];
  logic [15:0] particle_shape [PARTICLES];
  int  particle_contrast [PARTICLES];
  bit  particle_alive [PARTICLES];
  int  scene_particles = 12;
  int  scene_noise = 2;
  int  pattern_chance = 30;
  int  fault_chance = 0;
  int  frame_shift_row = 0;
  int  frame_shift_column = 0;
  int  frame_stop = FRAME_PIXELS;
  bit  frame_without_start = 1'b0;
  int  frame_flips [4];
  int  frame_stray = 0;
  string frame_story = "";

  function automatic int vial_level(input int row, input int column);
    if (column < LEFT_WALL || column >= RIGHT_WALL) return 30;
    if (column < LEFT_WALL + 2 || column >= RIGHT_WALL - 2) return 200;
    if (row < MENISCUS) return 150;
    return 96 + row / 16 + (column > 64 ? column - 64 : 64 - column) / 16;
  endfunction

  function automatic void brighten(input int row, input int column, input int contrast);
    int level;
    if (row < 0 || row >= ROWS || column < 0 || column >= COLUMNS) return;
    level = int'(image[row * COLUMNS + column]) + contrast;
    image[row * COLUMNS + column] = 8'(level > 255 ? 255 : level);
  endfunction

  function automatic void new_particle(input int index);
    particle_alive[index] = 1'b1;
    particle_row[index] = $urandom_range(0, ROWS + 7) - 4;
    particle_column[index] = $urandom_range(0, COLUMNS + 7) - 4;
    particle_row_step[index] = $urandom_range(0, 8) - 4;
    particle_column_step[index] = $urandom_range(0, 8) - 4;
    particle_shape[index] = 16'($urandom) | 16'h0001;
    if ($urandom_range(0, 99) < 40) particle_shape[index] = 16'h0777;
    particle_contrast[index] = ($urandom_range(0, 99) < 80) ? 70 : $urandom_range(20, 140);
  endfunction

  function automatic void pattern_dots();
    int step;
    step = $urandom_range(2, 3);
    for (int row = $urandom_range(36, 50); row < 120; row += step)
      for (int column = $urandom_range(22, 30); column < 104; column += step) brighten(row, column, 80);
  endfunction

  function automatic void pattern_speckle();
    int top;
    int left;
    int height;
    int width;
    int density;
    top = $urandom_range(30, 100);
    left = $urandom_range(0, 80);
    height = $urandom_range(4, 40);
    width = $urandom_range(8, 127 - left);
    density = $urandom_range(10, 55);
    for (int row = top; row < top + height; row++)
      for (int column = left; column < left + width; column++)
        if ($urandom_range(0, 99) < density) brighten(row, column, 80);
  endfunction

  // a few blobs of dense random pixels, each with many unions but small enough to be reported
  function automatic void pattern_tangles();
    int top;
    int left;
    int height;
    int width;
    int density;
    for (int blob = $urandom_range(3, 10); blob > 0; blob--) begin
      top = $urandom_range(34, 112);
      left = $urandom_range(24, 92);
      height = $urandom_range(5, 14);
      width = $urandom_range(5, 14);
      density = $urandom_range(45, 70);
      for (int row = top; row < top + height; row++)
        for (int column = left; column < left + width; column++)
          if ($urandom_range(0, 99) < density) brighten(row, column, 80);
    end
  endfunction

  function automatic void pattern_bands();
    int kind;
    int row;
    int spacing;
    kind = $urandom_range(0, 2);
    for (int band = 0; band < 3; band++) begin
      row = 40 + 25 * band + $urandom_range(0, 10);
      spacing = $urandom_range(5, 7);
      for (int column = 0; column < COLUMNS; column++) begin
        case (kind)
          0: begin
            if (column % 2 == 0) brighten(row, column, 80);
            else brighten(row + 1, column, 80);
          end
          1: begin
            if (column % 4 == 0 || column % 4 == 2) brighten(row, column, 80);
            if (column % 4 == 1) brighten(row + 1, column, 80);
          end
          default: begin
            if (column % spacing == 1) begin
              brighten(row, column + 2, 80);
              brighten(row + 1, column, 80);
              brighten(row + 1, column + 1, 80);
              brighten(row + 2, column, 80);
            end
          end
        endcase
      end
    end
  endfunction

  function automatic void render_frame(input int frame);
    int level;
    int pattern;
    int top;
    int left;
    frame_story = "";

    // registration moves between frames
    if ($urandom_range(0, 99) < 40) begin
      frame_shift_row = $urandom_range(0, 6) - 3;
      frame_shift_column = $urandom_range(0, 6) - 3;
    end
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        level = vial_level(row - frame_shift_row, column - frame_shift_column);
        if (scene_noise > 0) level += $urandom_range(0, 2 * scene_noise) - scene_noise;
        image[row * COLUMNS + column] = 8'(level);
      end
    end

    // particles, some born and some lost each frame
    for (int index = 0; index < PARTICLES; index++) begin
      if (particle_alive[index]) begin
        particle_row[index] += particle_row_step[index];
        particle_column[index] += particle_column_step[index];
        if ($urandom_range(0, 99) < 6) particle_alive[index] = 1'b0;
        if ($urandom_range(0, 99) < 10) particle_row_step[index] += $urandom_range(0, 2) - 1;
      end else if (index < scene_particles && $urandom_range(0, 99) < 30) begin
        new_particle(index);
      end
      if (particle_alive[index] && $urandom_range(0, 99) >= 5) begin
        top = particle_row[index] + frame_shift_row;
        left = particle_column[index] + frame_shift_column;
        for (int bit_index = 0; bit_index < 16; bit_index++)
          if (particle_shape[index][bit_index]) brighten(top + bit_index / 4, left + bit_index % 4, particle_contrast[index]);
      end
    end

    // labeler stress: many labels, unions in every row, label overflow; a run with faults
    // overflows the labels in its fourth frame, after the learning frames
    if ($urandom_range(0, 99) < pattern_chance || (fault_chance > 0 && frame == 3)) begin
      pattern = (fault_chance > 0 && frame == 3) ? 0 : $urandom_range(1, 7);
      case (pattern)
        0: pattern_dots();
        1: pattern_speckle();
        2, 3: pattern_bands();
        default: pattern_tangles();
      endcase
      if (pattern == 0) frame_story = {frame_story, " dots"};
      else if (pattern == 1) frame_story = {frame_story, " speckle"};
      else if (pattern <= 3) frame_story = {frame_story, " bands"};
      else frame_story = {frame_story, " tangles"};
    end

    // stream faults: early start of frame, misplaced tlast, stray beats, no start of frame
    frame_stop = FRAME_PIXELS;
    frame_stray = 0;
    frame_without_start = 1'b0;
    for (int i = 0; i < 4; i++) frame_flips[i] = -1;
    if ($urandom_range(0, 99) < fault_chance) begin
      frame_stop = ($urandom_range(0, 99) < 20) ? $urandom_range(1, 300) : $urandom_range(1, FRAME_PIXELS - 1);
      frame_story = {frame_story, $sformatf(" abort at %0d", frame_stop)};
    end
    if ($urandom_range(0, 99) < fault_chance) begin
      for (int i = 0; i < $urandom_range(1, 4); i++) frame_flips[i] = $urandom_range(0, FRAME_PIXELS - 1);
      frame_story = {frame_story, " tlast"};
    end
    if ($urandom_range(0, 99) < fault_chance) begin
      frame_stray = $urandom_range(1, 6);
      frame_story = {frame_story, " stray"};
    end
    if ($urandom_range(0, 99) < fault_chance / 4) begin
      frame_without_start = 1'b1;
      frame_story = {frame_story, " no start"};
    end
  endfunction

  // pixel source
  bit          source_running = 1'b0;
  bit          source_done = 1'b0;
  bit          source_from_case = 1'b0;
  bit          source_case_idle = 1'b0;
  int          source_index = 0;
  int          frame_index = 0;
  int          frame_position = 0;
  int          stray_left = 0;
  int          idle_left = 0;
  int          gap_chance = 0;
  int          gap_longest = 1;
  int          long_gap_chance = 0;
  logic [9:0]  beat = '0;
  bit          beat_ready_to_offer = 1'b0;
  bit          pixel_taken = 1'b0;
  longint      pixels_taken = 0;
  longint      frames_taken = 0;
  longint      stall_cycles = 0;
  longint      stall_run = 0;
  longint      stall_run_max = 0;

  always @(posedge clk_core) pixel_taken <= s_axis_tvalid && ref_s_axis_tready;

  function automatic int beat_gap();
    if (long_gap_chance > 0 && $urandom_range(0, 9999) < long_gap_chance) return $urandom_range(100, 2000);
    if (gap_chance > 0 && $urandom_range(0, 99) < gap_chance) return $urandom_range(1, gap_longest);
    return 0;
  endfunction

  function automatic void start_frame();
    render_frame(frame_index);
    frame_position = 0;
    stray_left = frame_stray;
    note($sformatf("frame %0d generated%s", frame_index, frame_story));
  endfunction

  // the next beat; 0 when the stream has ended
  function automatic bit next_beat();
    bit last;
    if (source_from_case) begin
      if (source_index >= stream_beats) return 1'b0;
      beat = stream_words[source_index][9:0];
      idle_left = source_case_idle ? int'(stream_words[source_index][23:16]) : beat_gap();
      source_index++;
      return 1'b1;
    end
    idle_left = beat_gap();
    if (stray_left > 0) begin
      stray_left--;
      beat = {1'($urandom_range(0, 9) < 3), 1'b0, 8'($urandom)};
      return 1'b1;
    end
    if (frame_position >= frame_stop) begin
      frame_index++;
      if (frame_index >= frame_limit) return 1'b0;
      start_frame();
      if (stray_left > 0) begin
        stray_left--;
        beat = {1'($urandom_range(0, 9) < 3), 1'b0, 8'($urandom)};
        return 1'b1;
      end
    end
    last = (frame_position % COLUMNS == COLUMNS - 1);
    for (int i = 0; i < 4; i++) if (frame_flips[i] == frame_position) last = ~last;
    beat = {last, frame_position == 0 && !frame_without_start, image[frame_position]};
    frame_position++;
    return 1'b1;
  endfunction

  function automatic void source_start();
    source_index = 0;
    source_done = 1'b0;
    beat_ready_to_offer = 1'b0;
    if (!source_from_case) begin
      frame_position = FRAME_PIXELS;
      frame_stop = FRAME_PIXELS;
      stray_left = 0;
      frame_index--;
    end
    source_running = 1'b1;
  endfunction

  always @(negedge clk_core) begin
    if (source_running && rst_core_n) begin
      if (pixel_taken) begin
        pixels_taken++;
        if (beat[8]) frames_taken++;
        beat_ready_to_offer = 1'b0;
      end
      if (!beat_ready_to_offer) begin
        if (next_beat()) begin
          beat_ready_to_offer = 1'b1;
        end else begin
          source_running = 1'b0;
          source_done = 1'b1;
        end
      end
    end
    if (source_running && rst_core_n && beat_ready_to_offer && idle_left == 0) begin
      s_axis_tvalid = 1'b1;
      {s_axis_tlast, s_axis_tuser, s_axis_tdata} = beat;
    end else begin
      if (idle_left > 0) idle_left--;
      // the data lines carry noise while no beat is offered
      s_axis_tvalid = 1'b0;
      {s_axis_tlast, s_axis_tuser, s_axis_tdata} = line_noise ? 10'($urandom) : 10'd0;
    end
    if (s_axis_tvalid && !ref_s_axis_tready) begin
      stall_cycles++;
      stall_run++;
      if (stall_run > stall_run_max) stall_run_max = stall_run;
    end else begin
      stall_run = 0;
    end
    scan_in = 9'($urandom);
  end

  // record sink: m_axis_tready in phases of random kind and length
  int          sink_kind = 0;
  int          sink_phase_left = 0;
  bit          sink_random = 1'b0;
  bit          sink_held = 1'b0;
  bit          record_taken = 1'b0;
  longint      records_taken = 0;
  longint      summaries_taken = 0;
  longint      last_record_cycle = 0;
  longint      hold_cycles = 0;

  always @(posedge clk_core) record_taken <= ref_m_axis_tvalid && m_axis_tready;

  always @(negedge clk_core) begin
    if (record_taken) begin
      records_taken++;
      last_record_cycle = core_cycle;
    end
    if (sink_held) begin
      m_axis_tready = 1'b0;
    end else if (sink_random) begin
      if (sink_phase_left == 0) begin
        sink_kind = $urandom_range(0, 99);
        sink_kind = sink_kind < 40 ? 0 : sink_kind < 70 ? 1 : sink_kind < 92 ? 2 : 3;
        sink_phase_left = sink_kind == 3 ? $urandom_range(200, 20000) : $urandom_range(200, 8000);
      end
      sink_phase_left--;
      case (sink_kind)
        1: m_axis_tready = ($urandom_range(0, 99) < 50);
        2: m_axis_tready = ($urandom_range(0, 99) < 92);
        3: m_axis_tready = 1'b0;
        default: m_axis_tready = 1'b1;
      endcase
    end else begin
      m_axis_tready = 1'b1;
    end
    if (!m_axis_tready) hold_cycles++;
  end

  // kinds of record and summary flags seen, to show what the stimulus reached
  longint track_states [4] = '{0, 0, 0, 0};
  longint summary_flags [5] = '{0, 0, 0, 0, 0};

  always @(negedge clk_core) begin
    if (ref_m_axis_tvalid && m_axis_tready) begin
      if (ref_m_axis_tlast) begin
        summaries_taken++;
        note($sformatf("summary of frame %0d: flags %b, %0d tracks, %0d opened, %0d blobs, %0d labels",
                       ref_m_axis_tdata[15:0], ref_m_axis_tdata[62:58], ref_m_axis_tdata[57:52], ref_m_axis_tdata[51:46],
                       ref_m_axis_tdata[45:38], ref_m_axis_tdata[37:30]));
        for (int flag = 0; flag < 5; flag++) if (ref_m_axis_tdata[62 - flag]) summary_flags[flag]++;
      end else begin
        track_states[ref_m_axis_tdata[62:61]]++;
      end
    end
  end

  // resets
  longint pixels_after_reset = 0;
  longint records_after_reset = 0;

  task automatic apply_resets();
    // Both resets are high for four fabric cycles first, so that every reset synchroniser holds 1
    // and its output falls with the pin. From a random start a synchroniser may already hold 0, and a
    // register reset through it would then keep its start value in simulation. The design's
    // assertions are off until the resets fall, since a random start state can break them.
    $assertoff;
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    #(4 * FABRIC_PERIOD_NS);
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    #0.1;
    $asserton;
    comparing = 1'b1;
    #(5 * FABRIC_PERIOD_NS + 1.3);
    rst_fabric_n = 1'b1;
    #2.9;
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk_fabric);
  endtask

  // a reset of the core alone: every transfer ends with ERROR, the source starts a new frame once enabled again
  task automatic core_reset_alone();
    real width;
    width = FABRIC_PERIOD_NS * ($urandom_range(0, 99) < 30 ? 3.0 : 3.0 + $urandom_range(0, 800) / 100.0) + 0.1;
    @(negedge clk_core);
    #($urandom_range(0, int'(core_period_ns * 100.0) - 1) / 100.0);
    note($sformatf("core reset alone for %.1f ns, frame %0d at beat %0d, %0d transfers queued, data phase %0d",
                   width, frame_index, frame_position, bus_queue.size(), data_active && data_to_us));
    rst_core_n = 1'b0;
    source_running = 1'b0;
    #(width);

    // half of the releases find the bus idle, so that the configuration goes out in the first cycle after
    if ($urandom_range(0, 1) == 0) begin
      bus_random = 1'b0;
      while (data_active || address_pending) @(negedge clk_fabric);
      #($urandom_range(100, 1500) / 100.0);
      bus_random = 1'b1;
    end
    core_resets++;
    rst_core_n = 1'b1;
    pixels_after_reset = pixels_taken;
    records_after_reset = records_taken;
    bus_queue.delete();
    configure();
    source_start();
  endtask

  task automatic fabric_reset_alone();
    real width;
    transfer_t first;
    width = FABRIC_PERIOD_NS * (3.0 + $urandom_range(0, 500) / 100.0) + 0.1;
    @(negedge clk_fabric);
    #($urandom_range(0, 1666) / 100.0);
    note($sformatf("fabric reset alone for %.1f ns, frame %0d at beat %0d, data phase %0d", width, frame_index,
                   frame_position, data_active && data_to_us));
    rst_fabric_n = 1'b0;
    #(width);
    fabric_resets++;
    first = random_transfer();
    first.directed = 1'b1;
    bus_queue.push_back(first);
    rst_fabric_n = 1'b1;
    pixels_after_reset = pixels_taken;
    records_after_reset = records_taken;
  endtask

  // m_axis_tready held low until the pixel port has stopped at a start of frame for want of a free blob list
  task automatic long_hold();
    longint start;
    start = core_cycle;
    sink_held = 1'b1;
    while (stall_run < 300 && core_cycle - start < 80000) @(negedge clk_core);
    sink_held = 1'b0;
    note($sformatf("m_axis_tready held low for %0d cycles, pixel port stopped for %0d", core_cycle - start, stall_run));
    if (stall_run < 300) stimulus_fail("the pixel port did not stop while m_axis_tready was held low");
  endtask

  // a restart: m_axis_tready is held low from the end of a frame until its records wait in the output buffer, enable is
  // cleared while the next frame's pixels are taken, and set again; m_axis_tready rises a random 0 to 15 cycles after
  // that write, so that records are being transferred when the restart comes
  task automatic restart_datapath();
    longint frame_end;
    frame_end = (pixels_taken / FRAME_PIXELS + 1) * FRAME_PIXELS;
    while (pixels_taken < frame_end && !source_done) @(negedge clk_core);
    sink_held = 1'b1;
    repeat (600) @(negedge clk_core);
    bus_push(1'b1, ADDRESS_CTRL, config_ctrl & ~32'h1);
    wait_bus_idle();
    note("enable cleared");
    repeat ($urandom_range(10, 100)) @(negedge clk_core);
    bus_push(1'b1, ADDRESS_CTRL, config_ctrl);
    repeat ($urandom_range(0, 15)) @(negedge clk_core);
    sink_held = 1'b0;
    wait_bus_idle();
    note("enable set again");
  endtask

  // start and end of a run
  task automatic choose_settings();
    config_detect = {7'd0, 9'($urandom_range(20, 48)), 8'($urandom_range(2, 5)), 8'($urandom_range(18, 32))};
    config_window = {1'b0, 7'(64), 1'b0, 7'(MENISCUS), 1'b0, 7'(48), 1'b0, 7'(16)};
    config_range = 32'($urandom_range(0, 4));
    config_ctrl = {20'd0, 4'($urandom_range(1, 3)), 4'($urandom_range(1, 2)), 3'd0, 1'b1};
    scene_particles = $urandom_range(4, PARTICLES);
    scene_noise = $urandom_range(0, 4);
    gap_chance = ($urandom_range(0, 99) < 30) ? 0 : $urandom_range(1, 20);
    gap_longest = $urandom_range(1, 6);
    long_gap_chance = $urandom_range(0, 2);
    bus_rate = $urandom_range(2, 25);
    for (int index = 0; index < PARTICLES; index++) begin
      particle_alive[index] = 1'b0;
      if (index < scene_particles && $urandom_range(0, 99) < 60) new_particle(index);
    end
    note($sformatf("DETECT %h RANGE %0d CTRL %h, %0d particles, noise %0d, gaps %0d%% up to %0d, bus rate %0d%%",
                   config_detect, config_range, config_ctrl, scene_particles, scene_noise, gap_chance, gap_longest,
                   bus_rate));
  endtask

  task automatic wait_source_done();
    while (!source_done) @(negedge clk_core);
  endtask

  // records drain with m_axis_tready high, then every output is compared a while longer
  task automatic drain();
    sink_random = 1'b0;
    bus_random = 1'b0;
    wait_bus_idle();
    while (core_cycle - last_record_cycle < 3000 && core_cycle < watchdog_cycles) @(negedge clk_core);
    repeat (64) @(negedge clk_fabric);
  endtask

  task automatic finish_run();
    string summary;
    comparing = 1'b0;
    summary = $sformatf({"%s seed %0d: %0d clk_core and %0d clk_fabric cycles compared, %0d pixels in %0d frames ",
                         "(%0d stalled cycles, %0d at most in a row), %0d records with %0d summaries (%0d cycles held), %0d bus transfers ",
                         "(%0d writes, %0d ERROR, %0d to the other slave, %0d IDLE or BUSY selected, %0d at the first ",
                         "edge after a reset), %0d core and %0d fabric resets alone"},
                        run_name, seed, core_cycles_compared, fabric_cycles_compared, pixels_taken, frames_taken,
                        stall_cycles, stall_run_max, records_taken, summaries_taken, hold_cycles, bus_okay + bus_errors, bus_writes,
                        bus_errors, bus_other, bus_idle_selected, bus_first_edge_accesses, core_resets, fabric_resets);
    $display("LOCKSTEP %s", summary);
    $display("LOCKSTEP %s seed %0d: track records new %0d, matched %0d, coasting %0d, closed %0d; summaries aborted %0d, label overflow %0d, slots full %0d, line error %0d, stray %0d",
             run_name, seed, track_states[0], track_states[1], track_states[2], track_states[3], summary_flags[0],
             summary_flags[1], summary_flags[2], summary_flags[3], summary_flags[4]);
    if (mismatches != 0) begin
      $display("BENCH FAIL %s: %0d mismatches, first at %s", run_name, mismatches, first_mismatch);
      $error("outputs differ");
    end else if (stimulus_failed) begin
      $display("BENCH FAIL %s: %s", run_name, stimulus_message);
      $error("stimulus incomplete");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // watchdog: a run that stops short of its stimulus fails
  always @(negedge clk_core) begin
    if (watchdog_cycles != 0 && core_cycle >= watchdog_cycles) begin
      stimulus_fail($sformatf("watchdog after %0d clk_core cycles, frame %0d, %0d pixels, %0d records",
                              core_cycle, frame_index, pixels_taken, records_taken));
      finish_run();
    end
  end

  function automatic void require(input bit condition, input string message);
    if (!condition) stimulus_fail(message);
  endfunction

  // runs
  task automatic run_workload();
    load_case("workload");
    line_noise = 1'b0;
    source_from_case = 1'b1;
    source_case_idle = 1'b0;
    watchdog_cycles = core_cycle + longint'(stream_beats) + 100000;
    configure_case();
    wait_bus_idle();
    source_start();
    wait_source_done();
    drain();
    require(records_taken == 142, $sformatf("workload gave %0d records, not 142", records_taken));
  endtask

  task automatic run_case_overlaid();
    load_case(case_name);
    source_from_case = 1'b1;
    source_case_idle = ($urandom_range(0, 1) == 0);
    gap_chance = source_case_idle ? 0 : $urandom_range(0, 20);
    gap_longest = $urandom_range(1, 8);
    bus_rate = $urandom_range(3, 30);
    watchdog_cycles = core_cycle + 4 * longint'(stream_beats) + 300000;
    configure_case();
    wait_bus_idle();
    sink_random = 1'b1;
    bus_random = 1'b1;
    source_start();
    wait_source_done();
    drain();
    require(records_taken > 0, "no record transferred");
  endtask

  task automatic run_generated(input bit with_faults, input int resets_of_core, input int resets_of_fabric);
    int events;
    longint event_pixel [4];
    longint restart_pixel;
    bit event_core [4];
    choose_settings();
    if (with_faults) begin
      fault_chance = 35;
      pattern_chance = 45;
    end
    watchdog_cycles = core_cycle + longint'(frame_limit) * FRAME_PIXELS * 6 + 400000;
    frame_index = 0;
    configure();
    wait_bus_idle();
    sink_random = 1'b1;
    bus_random = 1'b1;
    bus_config_writes = !with_faults;
    source_start();

    // resets and restarts at random points of the middle frames
    events = resets_of_core + resets_of_fabric;
    for (int i = 0; i < events; i++) begin
      event_core[i] = (i < resets_of_core);
      event_pixel[i] = longint'(FRAME_PIXELS) * (i + 1) * (frame_limit - 1) / (events + 1)
                       + $urandom_range(0, FRAME_PIXELS / 2);
    end
    for (int i = 0; i < events; i++) begin
      while (pixels_taken < event_pixel[i] && !source_done) @(negedge clk_core);
      if (event_core[i]) core_reset_alone();
      else fabric_reset_alone();
    end
    if ($test$plusargs("long_hold")) begin
      while (pixels_taken < 2 * FRAME_PIXELS + $urandom_range(0, FRAME_PIXELS - 1) && !source_done) @(negedge clk_core);
      long_hold();
    end
    if (events == 0 && !with_faults) begin
      restart_pixel = longint'(FRAME_PIXELS) * (frame_limit / 2) + $urandom_range(2000, FRAME_PIXELS - 2000);
      while (pixels_taken < restart_pixel && !source_done) @(negedge clk_core);
      restart_datapath();
    end
    wait_source_done();
    drain();
    require(records_taken > 0, "no record transferred");
    require(frames_taken >= 2, $sformatf("%0d frames taken", frames_taken));
    if (events != 0) require(pixels_taken > pixels_after_reset, "no pixel taken after the last reset");
    if (events != 0) require(records_taken > records_after_reset, "no record transferred after the last reset");
    if (resets_of_core + resets_of_fabric != core_resets + fabric_resets) stimulus_fail("a reset was not applied");
  endtask

  // main sequence
  initial begin
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    bus_clear();
    ahb_hsize = 3'b010;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    void'($value$plusargs("run=%s", run_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", frame_limit));
    void'($value$plusargs("mismatch_limit=%d", mismatch_limit));
    if (mismatch_limit < 1) mismatch_limit = 1;
    void'($urandom(seed));
    fill_memories();
    note($sformatf("run %s %s seed %0d, clk_core %.3f ns, clk_fabric from %.3f ns", run_name, case_name, seed,
                   core_period_ns, fabric_start_ns));
    apply_resets();

    case (run_name)
      "workload": run_workload();
      "case": run_case_overlaid();
      "random": run_generated(1'b0, 0, 0);
      "faults": run_generated(1'b1, 0, 0);
      "core_reset": run_generated(1'b0, 2, 0);
      "fabric_reset": run_generated(1'b0, 0, 2);
      default: stimulus_fail($sformatf("unknown run %s", run_name));
    endcase
    finish_run();
  end

endmodule
