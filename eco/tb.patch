--- a/tb/ptk_tb.sv
+++ b/tb/ptk_tb.sv
@@ -146,6 +146,9 @@
   logic [63:0] status_words [FRAME_DEPTH];
   bit          status_expected = 1'b0;
   int          status_checked = 0;
+  logic [31:0] margin_words [FRAME_DEPTH];
+  bit          margin_expected = 1'b0;
+  int          margin_writes = 0;
 
   int stream_beats = 0;
   int config_lines = 0;
@@ -206,6 +209,15 @@
       $readmemh({folder, "status.hex"}, status_words);
       if (status_words[case_frames - 1] === 64'hFFFF_FFFF_FFFF_FFFF) fail($sformatf("case %s: status.hex short", name));
     end
+    if (margin_expected) begin
+      margin_words[case_frames - 1] = 32'hFFFF_FFFF;
+      $readmemh({folder, "margin.hex"}, margin_words);
+      if (margin_words[case_frames - 1] === 32'hFFFF_FFFF) fail($sformatf("case %s: margin.hex short", name));
+      for (int i = 0; i < case_frames; i++)
+        if (margin_words[i] > 15) fail($sformatf("case %s: margin %0d of frame %0d out of range", name, margin_words[i], i));
+      if (config_words[2 * config_lines - 1][15:12] != margin_words[0][3:0])
+        fail($sformatf("case %s: CTRL of config.hex does not hold the margin of frame 0", name));
+    end
     if (record_words[record_count - 1][63] != 1'b1)
       fail($sformatf("case %s: the last record is not a frame summary", name));
     if (error_count != 0) $finish;
@@ -341,7 +353,7 @@
 
   function automatic logic [31:0] field_mask(input logic [11:0] address);
     case (address)
-      ADDRESS_CTRL: return 32'h0000_0FF1;
+      ADDRESS_CTRL: return 32'h0000_FFF1;
       ADDRESS_DETECT: return 32'h01FF_FFFF;
       ADDRESS_WINDOW: return 32'h7F7F_7F7F;
       ADDRESS_RANGE: return 32'h0000_000F;
@@ -683,6 +695,26 @@
     end
   endtask
 
+  // a frame's margin is written after the summary of the frame before, so it
+  // reaches the tracker between the two associations
+  task automatic margin_monitor();
+    logic [31:0] ctrl;
+    margin_writes = 0;
+    for (int frame = 1; frame < case_frames; frame++) begin
+      wait (summaries_seen >= frame);
+      if (margin_words[frame] != margin_words[frame - 1]) begin
+        ctrl = shadow[0];
+        ctrl[15:12] = margin_words[frame][3:0];
+        reg_write(ADDRESS_CTRL, ctrl);
+        reg_expect(ADDRESS_CTRL, ctrl, 32'hFFFF_FFFF, "CTRL.wall_margin read back");
+        if (frames_completed > frame)
+          fail($sformatf("case %s: margin %0d of frame %0d written after the frame's last pixel",
+                         case_name, margin_words[frame], frame));
+        margin_writes++;
+      end
+    end
+  endtask
+
   task automatic play_case(input string name, input int slack_factor);
     load_case(name);
     watchdog_cycles = cycle + longint'(stream_beats) * 2 + longint'(group_count) * 4000 + 100000;
@@ -692,6 +724,11 @@
         status_monitor();
       join_none
     end
+    if (margin_expected) begin
+      fork
+        margin_monitor();
+      join_none
+    end
     source_start();
     wait_case_end(slack_factor);
     if (status_expected) begin
@@ -729,6 +766,43 @@
     check_end_state(record_count);
   endtask
 
+  task automatic run_wall_margin();
+    logic [31:0] ctrl;
+    logic [31:0] data;
+    logic [3:0] patterns [3] = '{4'h5, 4'hA, 4'hF};
+    int status;
+    int errors_seen;
+    status_expected = 1'b1;
+    margin_expected = 1'b1;
+    play_case("wall_margin", 1);
+    note($sformatf("%0d margin writes between frames", margin_writes));
+    check_end_state(record_count);
+
+    // every bit of the field, then its reset value
+    foreach (patterns[i]) begin
+      ctrl = shadow[0];
+      ctrl[15:12] = patterns[i];
+      reg_write(ADDRESS_CTRL, ctrl);
+      reg_expect(ADDRESS_CTRL, ctrl, 32'hFFFF_FFFF, "CTRL.wall_margin read back");
+    end
+    rst_core_n = 1'b0;
+    sink_enabled = 1'b0;
+    wait_fabric(4);
+    rst_core_n = 1'b1;
+    errors_seen = 0;
+    status = AHB_ERROR;
+    while (status != AHB_OKAY) begin
+      ahb_access(1'b0, ADDRESS_CTRL, '0, 1'b0, data, status);
+      if (status == AHB_ERROR) errors_seen++;
+      if (errors_seen > 8) begin
+        fail("AHB still answers ERROR eight transfers after the core reset");
+        break;
+      end
+    end
+    if (data != RESET_CTRL)
+      fail($sformatf("CTRL after a core reset with wall_margin 15 reads %h, expected %h", data, RESET_CTRL));
+  endtask
+
   task automatic run_stall();
     int stalled_frames;
     status_expected = 1'b1;
@@ -1068,6 +1142,7 @@
       "core_reset": run_core_reset();
       "fabric_reset": run_fabric_reset();
       "history": run_history();
+      "wall_margin": run_wall_margin();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
