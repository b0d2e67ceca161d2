--- a/rtl/ptk.sv
+++ b/rtl/ptk.sv
@@ -107,6 +107,7 @@
   logic [6:0]  cfg_ref_row;
   logic [6:0]  cfg_ref_col;
   logic [3:0]  cfg_range;
+  logic [3:0]  cfg_wall_margin;
   logic        clearing;
   logic        learning;
   logic [5:0]  track_count;
@@ -146,6 +147,7 @@
     .cfg_ref_row      (cfg_ref_row),
     .cfg_ref_col      (cfg_ref_col),
     .cfg_range        (cfg_range),
+    .cfg_wall_margin  (cfg_wall_margin),
     .clearing         (clearing),
     .learning         (learning),
     .track_count      (track_count),
@@ -346,6 +348,7 @@
     .cfg_min_area       (cfg_min_area),
     .cfg_gate           (cfg_gate),
     .cfg_max_misses     (cfg_max_misses),
+    .cfg_wall_margin    (cfg_wall_margin),
     .handoff_valid      (handoff_valid),
     .handoff_ready      (handoff_ready),
     .handoff_list       (handoff_list),
--- a/rtl/ptk_regs.sv
+++ b/rtl/ptk_regs.sv
@@ -22,6 +22,7 @@
   output logic [6:0]  cfg_ref_row,
   output logic [6:0]  cfg_ref_col,
   output logic [3:0]  cfg_range,
+  output logic [3:0]  cfg_wall_margin,
 
   input  logic        clearing,
   input  logic        learning,
@@ -63,6 +64,7 @@
   logic ctrl_enable;
   logic [3:0] ctrl_learn_frames;
   logic [3:0] ctrl_max_misses;
+  logic [3:0] wall_margin;
 
   ptk_clock_gate u_ctrl_gate (
     .clk         (clk),
@@ -76,10 +78,12 @@
       ctrl_enable <= 1'b0;
       ctrl_learn_frames <= 4'd4;
       ctrl_max_misses <= 4'd2;
+      wall_margin <= 4'd0;
     end else begin
       ctrl_enable <= write_data[0];
       ctrl_learn_frames <= write_data[7:4];
       ctrl_max_misses <= write_data[11:8];
+      wall_margin <= write_data[15:12];
     end
   end
 
@@ -184,6 +188,7 @@
   assign cfg_ref_row = window_ref_row;
   assign cfg_ref_col = window_ref_col;
   assign cfg_range = range_limit;
+  assign cfg_wall_margin = wall_margin;
 
   // read multiplexer
   logic [31:0] ctrl_word;
@@ -197,7 +202,7 @@
   logic [31:0] errors_word;
   logic [31:0] history_word;
 
-  assign ctrl_word = {20'd0, ctrl_max_misses, ctrl_learn_frames, 3'd0, ctrl_enable};
+  assign ctrl_word = {16'd0, wall_margin, ctrl_max_misses, ctrl_learn_frames, 3'd0, ctrl_enable};
   assign detect_word = {7'd0, detect_gate, detect_min_area, detect_threshold};
   assign window_word = {1'b0, window_ref_col, 1'b0, window_ref_row, 1'b0, window_row_hi, 1'b0, window_row_lo};
   assign range_word = {28'd0, range_limit};
--- a/rtl/ptk_tracker.sv
+++ b/rtl/ptk_tracker.sv
@@ -9,6 +9,7 @@
   input  logic [7:0]  cfg_min_area,
   input  logic [8:0]  cfg_gate,
   input  logic [3:0]  cfg_max_misses,
+  input  logic [3:0]  cfg_wall_margin,
 
   input  logic        handoff_valid,
   output logic        handoff_ready,
@@ -82,11 +83,8 @@
   logic                 frame_abort;
   logic                 frame_line_error;
   logic                 frame_stray;
-  // walls and box are held for a near-wall term of the allocation condition
-  /* verilator lint_off UNUSEDSIGNAL */
   logic [6:0]           wall_left;
   logic [6:0]           wall_right;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   logic [15:0]          frame_number;
   logic [7:0]           next_track;
@@ -110,6 +108,12 @@
   logic [7:0]           centre_y;
   logic [NUM_SLOTS-1:0] in_gate;
   logic [8:0]           distance_next [NUM_SLOTS];
+  logic [7:0]           reach_cmax;
+  logic [7:0]           reach_left;
+  logic [7:0]           reach_right;
+  logic                 near_left;
+  logic                 near_right;
+  logic                 near_wall;
 
   logic                 blob_clk;
   logic [7:0]           blob_cx;
@@ -121,6 +125,7 @@
   logic [6:0]           blob_rmin;
   logic [6:0]           blob_rmax;
   /* verilator lint_on UNUSEDSIGNAL */
+  logic                 blob_near_wall;
   logic [8:0]           distance [NUM_SLOTS];
   logic [NUM_SLOTS-1:0] pre;
   logic                 blob_assoc;
@@ -339,6 +344,14 @@
     assign distance_next[i] = span[8:0];
   end
 
+  // A2: box within the margin of a wall column
+  assign reach_cmax  = {1'b0, entry_cmax} + {4'd0, cfg_wall_margin};
+  assign reach_left  = {1'b0, wall_left} + {4'd0, cfg_wall_margin};
+  assign reach_right = {1'b0, wall_right} + {4'd0, cfg_wall_margin};
+  assign near_left   = ({1'b0, entry_cmin} <= reach_left) & (reach_cmax >= {1'b0, wall_left});
+  assign near_right  = ({1'b0, entry_cmin} <= reach_right) & (reach_cmax >= {1'b0, wall_right});
+  assign near_wall   = (cfg_wall_margin != 4'd0) & (near_left | near_right);
+
   ptk_clock_gate u_blob_gate (
     .clk         (clk),
     .enable      (read_a2),
@@ -355,6 +368,7 @@
       blob_cmax <= '0;
       blob_rmin <= '0;
       blob_rmax <= '0;
+      blob_near_wall <= 1'b0;
       for (int i = 0; i < NUM_SLOTS; i++) begin
         distance[i] <= '0;
       end
@@ -366,6 +380,7 @@
       blob_cmax <= entry_cmax;
       blob_rmin <= entry_rmin;
       blob_rmax <= entry_rmax;
+      blob_near_wall <= near_wall;
       for (int i = 0; i < NUM_SLOTS; i++) begin
         distance[i] <= distance_next[i];
       end
@@ -424,7 +439,7 @@
   assign any_cand    = |cand;
   assign any_free    = ~&valid;
   assign lowest_free = lowest_one(~valid);
-  assign open_blob   = blob_assoc & ~any_cand;
+  assign open_blob   = blob_assoc & ~any_cand & ~blob_near_wall;
   assign open_slot   = lowest_free & {NUM_SLOTS{open_blob}};
 
   always_ff @(posedge clk or negedge rst_n) begin
