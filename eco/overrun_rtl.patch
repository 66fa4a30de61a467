diff -ruN a/rtl/perak_txc.sv b/rtl/perak_txc.sv
--- a/rtl/perak_txc.sv	2026-12-20 16:21:39.245330427 +0000
+++ b/rtl/perak_txc.sv	2026-12-20 16:21:39.258158706 +0000
@@ -83,6 +83,8 @@
   logic [2:0]                 loss_count;
   logic [WINDOW_BITS-1:0]     skew_window;
   logic                       realign_command;
+  logic                       overrun_any;
+  logic                       realign_request;
 
   logic                       adv_hold;
   logic                       cfg_arm;
@@ -438,6 +440,9 @@
     .lane_conflict (lane_conflict)
   );
 
+  // overrun realign
+  assign realign_request = realign_command || overrun_any;
+
   txc_read_ctrl u_read_ctrl (
     .clk             (clk),
     .rst_n           (core_rst_n),
@@ -449,7 +454,7 @@
     .map_valid       (lane_map_valid),
     .marker_period   (marker_period),
     .skew_window     (skew_window),
-    .realign         (realign_command),
+    .realign         (realign_request),
     .adv_hold        (adv_hold),
     .cfg_arm         (cfg_arm),
     .cfg_start       (cfg_start),
@@ -568,6 +573,7 @@
     .loss_count      (loss_count),
     .skew_window     (skew_window),
     .realign         (realign_command),
+    .overrun_any     (overrun_any),
     .irq             (irq),
     .all_locked      (all_locked),
     .map_valid       (lane_map_valid),
diff -ruN a/rtl/txc_deskew_buffer.sv b/rtl/txc_deskew_buffer.sv
--- a/rtl/txc_deskew_buffer.sv	2026-12-20 16:21:39.245791182 +0000
+++ b/rtl/txc_deskew_buffer.sv	2026-12-20 16:21:39.258521636 +0000
@@ -20,6 +20,7 @@
 
   output logic                 captured,
   output logic                 overrun,
+  output logic                 overrun_ahead,
 
   output logic [WORD_BITS-1:0] rd_data,
   output logic                 rd_marker
@@ -204,6 +205,10 @@
 
   assign backlog = write_entry - read_word[ADDR_BITS+1:1];
 
+  // The packing register holds next cycle's write, so the rule is also judged one cycle early, as if
+  // this cycle holds. Writes come at most every second cycle, so the write entry is already that of the write.
+  assign overrun_ahead = (pack_valid || write_valid) && backlog[ADDR_BITS];
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       overrun <= 1'b0;
diff -ruN a/rtl/txc_regs.sv b/rtl/txc_regs.sv
--- a/rtl/txc_regs.sv	2026-12-20 16:21:39.246517885 +0000
+++ b/rtl/txc_regs.sv	2026-12-20 16:21:39.258728886 +0000
@@ -18,6 +18,7 @@
   output logic [2:0]               loss_count,
   output logic [WINDOW_BITS-1:0]   skew_window,
   output logic                     realign,
+  output logic                     overrun_any,
   output logic                     irq,
 
   input  logic                     all_locked,
@@ -37,7 +38,7 @@
 );
 
   localparam logic [23:0] BLOCK_ID = 24'h54_5843;
-  localparam logic [7:0] BLOCK_REVISION = 8'h01;
+  localparam logic [7:0] BLOCK_REVISION = 8'h02;
 
   localparam logic [9:0] ADDR_ID = 10'h000;
   localparam logic [9:0] ADDR_CMD = 10'h002;
@@ -195,6 +196,7 @@
   end
 
   assign realign = realign_pulse;
+  assign overrun_any = |overrun_q;
 
   always_comb begin
     error_total = '0;
diff -ruN a/rtl/txc_tile.sv b/rtl/txc_tile.sv
--- a/rtl/txc_tile.sv	2026-12-20 16:21:39.246618474 +0000
+++ b/rtl/txc_tile.sv	2026-12-20 16:21:39.258942618 +0000
@@ -157,6 +157,7 @@
   logic [TILE_LANES-1:0] ready_if_adv;
   logic [TILE_LANES-1:0] ready_if_hold;
   logic [TILE_LANES-1:0] overrun;
+  logic [TILE_LANES-1:0] overrun_ahead;
 
   for (genvar lane = 0; lane < TILE_LANES; lane++) begin : g_buffer
     txc_deskew_buffer u_deskew_buffer (
@@ -175,19 +176,26 @@
       .ready_if_hold (ready_if_hold[lane]),
       .captured      (sts_captured[lane]),
       .overrun       (overrun[lane]),
+      .overrun_ahead (overrun_ahead[lane]),
       .rd_data       (rd_data[WORD_BITS*lane+:WORD_BITS]),
       .rd_marker     (rd_marker[lane])
     );
   end
 
   // flag and overrun outputs
+  // An overrun holds the flags low from the cycle before its write on, through the buffer's judgement,
+  // its overrun flop and the status flop, which keeps its value until the realign reaches the tile.
+  logic overrun_stop;
+
+  assign overrun_stop = |overrun_ahead || |overrun || sts_overrun;
+
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       adv_ready_out <= '0;
       sts_overrun <= 1'b0;
     end else begin
-      adv_ready_out <= {&ready_if_adv, &ready_if_hold};
-      sts_overrun <= |overrun;
+      adv_ready_out <= {&ready_if_adv, &ready_if_hold} & {2{!overrun_stop}};
+      sts_overrun <= |overrun || (sts_overrun && !realign_q);
     end
   end
 
