module ptk #(
  parameter int NUM_SLOTS = 24
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,

  input  logic [7:0]  s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // chains are stitched in the layout
  assign scan_out = 9'd0;

  // resets
  // rst_fabric_n reaches the bridge's fabric side straight from the pin: the fabric releases it
  // synchronously to clk_fabric (doc/integration.rst), so a transfer at the first rising edge
  // after the release is served
  logic rst_core_sync_n;

  ptk_reset_sync u_reset_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_core_sync_n)
  );

  // bus to registers and history
  logic        reg_write;
  logic [8:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        read_request;
  logic [8:0]  read_word_addr;
  logic        read_cancel;
  logic        read_done;
  logic [31:0] read_data;

  ptk_ahb_bridge u_bridge (
    .clk_fabric     (clk_fabric),
    .rst_fabric_n   (rst_fabric_n),
    .rst_core_pin_n (rst_core_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .read_request   (read_request),
    .read_word_addr (read_word_addr),
    .read_cancel    (read_cancel),
    .read_done      (read_done),
    .read_data      (read_data)
  );

  // configuration and status
  logic        run;
  logic        restart;
  logic [3:0]  cfg_learn_frames;
  logic [3:0]  cfg_max_misses;
  logic [7:0]  cfg_threshold;
  logic [7:0]  cfg_min_area;
  logic [8:0]  cfg_gate;
  logic [6:0]  cfg_row_lo;
  logic [6:0]  cfg_row_hi;
  logic [6:0]  cfg_ref_row;
  logic [6:0]  cfg_ref_col;
  logic [3:0]  cfg_range;
  logic        clearing;
  logic        learning;
  logic [5:0]  track_count;
  logic [15:0] frame_count;
  logic [6:0]  meniscus;
  logic [6:0]  wall_left;
  logic [6:0]  wall_right;
  logic signed [4:0] next_dr;
  logic signed [4:0] next_dc;
  logic        flag_overflow;
  logic        flag_slots_full;
  logic        flag_abort;
  logic        flag_line_error;
  logic        flag_stray;
  logic [8:0]  history_count;
  logic [7:0]  history_next;

  ptk_regs #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_regs (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .write            (reg_write),
    .address          (reg_address),
    .write_data       (reg_write_data),
    .read_data        (reg_read_data),
    .run              (run),
    .restart          (restart),
    .cfg_learn_frames (cfg_learn_frames),
    .cfg_max_misses   (cfg_max_misses),
    .cfg_threshold    (cfg_threshold),
    .cfg_min_area     (cfg_min_area),
    .cfg_gate         (cfg_gate),
    .cfg_row_lo       (cfg_row_lo),
    .cfg_row_hi       (cfg_row_hi),
    .cfg_ref_row      (cfg_ref_row),
    .cfg_ref_col      (cfg_ref_col),
    .cfg_range        (cfg_range),
    .clearing         (clearing),
    .learning         (learning),
    .track_count      (track_count),
    .frame_count      (frame_count),
    .meniscus         (meniscus),
    .wall_left        (wall_left),
    .wall_right       (wall_right),
    .next_dr          (next_dr),
    .next_dc          (next_dc),
    .flag_overflow    (flag_overflow),
    .flag_slots_full  (flag_slots_full),
    .flag_abort       (flag_abort),
    .flag_line_error  (flag_line_error),
    .flag_stray       (flag_stray),
    .history_count    (history_count),
    .history_next     (history_next)
  );

  // pixel stream P
  logic       throttle;
  logic       list_release;
  logic       pix_valid;
  logic       pix_fill;
  logic [7:0] pix_data;
  logic [6:0] pix_row;
  logic [6:0] pix_col;
  logic       pix_sof;
  logic       pix_eof;
  logic       pix_abort;
  logic       pix_line_error;
  logic       pix_stray;

  ptk_pixel_in u_pixel_in (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .run            (run),
    .restart        (restart),
    .clearing       (clearing),
    .throttle       (throttle),
    .list_release   (list_release),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .pix_valid      (pix_valid),
    .pix_fill       (pix_fill),
    .pix_data       (pix_data),
    .pix_row        (pix_row),
    .pix_col        (pix_col),
    .pix_sof        (pix_sof),
    .pix_eof        (pix_eof),
    .pix_abort      (pix_abort),
    .pix_line_error (pix_line_error),
    .pix_stray      (pix_stray),
    .frame_count    (frame_count)
  );

  ptk_registration u_registration (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .scan_en     (scan_en),
    .restart     (restart),
    .cfg_row_lo  (cfg_row_lo),
    .cfg_row_hi  (cfg_row_hi),
    .cfg_ref_row (cfg_ref_row),
    .cfg_ref_col (cfg_ref_col),
    .cfg_range   (cfg_range),
    .pix_valid   (pix_valid),
    .pix_fill    (pix_fill),
    .pix_data    (pix_data),
    .pix_row     (pix_row),
    .pix_col     (pix_col),
    .pix_sof     (pix_sof),
    .pix_eof     (pix_eof),
    .pix_abort   (pix_abort),
    .next_dr     (next_dr),
    .next_dc     (next_dc),
    .meniscus    (meniscus),
    .wall_left   (wall_left),
    .wall_right  (wall_right)
  );

  // foreground stream F
  logic       fg_valid;
  logic       fg_flag;
  logic [6:0] fg_row;
  logic [6:0] fg_col;
  logic [6:0] fg_ref_row;
  logic [6:0] fg_ref_col;
  logic       fg_sof;
  logic       fg_eof;
  logic       fg_abort;
  logic       fg_line_error;
  logic       fg_stray;

  ptk_background u_background (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .restart          (restart),
    .cfg_threshold    (cfg_threshold),
    .cfg_learn_frames (cfg_learn_frames),
    .pix_valid        (pix_valid),
    .pix_fill         (pix_fill),
    .pix_data         (pix_data),
    .pix_row          (pix_row),
    .pix_col          (pix_col),
    .pix_sof          (pix_sof),
    .pix_eof          (pix_eof),
    .pix_abort        (pix_abort),
    .pix_line_error   (pix_line_error),
    .pix_stray        (pix_stray),
    .next_dr          (next_dr),
    .next_dc          (next_dc),
    .clearing         (clearing),
    .learning         (learning),
    .fg_valid         (fg_valid),
    .fg_flag          (fg_flag),
    .fg_row           (fg_row),
    .fg_col           (fg_col),
    .fg_ref_row       (fg_ref_row),
    .fg_ref_col       (fg_ref_col),
    .fg_sof           (fg_sof),
    .fg_eof           (fg_eof),
    .fg_abort         (fg_abort),
    .fg_line_error    (fg_line_error),
    .fg_stray         (fg_stray)
  );

  // labeled frames and blob lists
  logic        handoff_valid;
  logic        handoff_ready;
  logic        handoff_list;
  logic [7:0]  handoff_labels;
  logic        handoff_overflow;
  logic        handoff_abort;
  logic        handoff_line_error;
  logic        handoff_stray;
  logic [6:0]  handoff_wall_left;
  logic [6:0]  handoff_wall_right;
  logic        list_read;
  logic        list_read_sel;
  logic [7:0]  list_read_addr;
  logic [47:0] list_read_data;

  ptk_labeler u_labeler (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .restart            (restart),
    .fg_valid           (fg_valid),
    .fg_flag            (fg_flag),
    .fg_row             (fg_row),
    .fg_col             (fg_col),
    .fg_ref_row         (fg_ref_row),
    .fg_ref_col         (fg_ref_col),
    .fg_sof             (fg_sof),
    .fg_eof             (fg_eof),
    .fg_abort           (fg_abort),
    .fg_line_error      (fg_line_error),
    .fg_stray           (fg_stray),
    .wall_left          (wall_left),
    .wall_right         (wall_right),
    .throttle           (throttle),
    .handoff_valid      (handoff_valid),
    .handoff_ready      (handoff_ready),
    .handoff_list       (handoff_list),
    .handoff_labels     (handoff_labels),
    .handoff_overflow   (handoff_overflow),
    .handoff_abort      (handoff_abort),
    .handoff_line_error (handoff_line_error),
    .handoff_stray      (handoff_stray),
    .handoff_wall_left  (handoff_wall_left),
    .handoff_wall_right (handoff_wall_right),
    .list_read          (list_read),
    .list_read_sel      (list_read_sel),
    .list_read_addr     (list_read_addr),
    .list_read_data     (list_read_data)
  );

  // association and records
  logic        record_push;
  logic [63:0] record_data;
  logic        record_last;
  logic        record_ready;
  logic        history_ready;

  ptk_tracker #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_tracker (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
    .scan_en            (scan_en),
    .restart            (restart),
    .cfg_min_area       (cfg_min_area),
    .cfg_gate           (cfg_gate),
    .cfg_max_misses     (cfg_max_misses),
    .handoff_valid      (handoff_valid),
    .handoff_ready      (handoff_ready),
    .handoff_list       (handoff_list),
    .handoff_labels     (handoff_labels),
    .handoff_overflow   (handoff_overflow),
    .handoff_abort      (handoff_abort),
    .handoff_line_error (handoff_line_error),
    .handoff_stray      (handoff_stray),
    .handoff_wall_left  (handoff_wall_left),
    .handoff_wall_right (handoff_wall_right),
    .list_read          (list_read),
    .list_read_sel      (list_read_sel),
    .list_read_addr     (list_read_addr),
    .list_read_data     (list_read_data),
    .list_release       (list_release),
    .record_push        (record_push),
    .record_data        (record_data),
    .record_last        (record_last),
    .record_ready       (record_ready),
    .history_ready      (history_ready),
    .track_count        (track_count),
    .flag_overflow      (flag_overflow),
    .flag_slots_full    (flag_slots_full),
    .flag_abort         (flag_abort),
    .flag_line_error    (flag_line_error),
    .flag_stray         (flag_stray)
  );

  ptk_track_out u_track_out (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .restart       (restart),
    .record_push   (record_push),
    .record_data   (record_data),
    .record_last   (record_last),
    .record_ready  (record_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  ptk_history u_history (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .record_push    (record_push),
    .record_data    (record_data),
    .history_ready  (history_ready),
    .read_request   (read_request),
    .read_word_addr (read_word_addr),
    .read_cancel    (read_cancel),
    .read_done      (read_done),
    .read_data      (read_data),
    .history_count  (history_count),
    .history_next   (history_next)
  );

endmodule
