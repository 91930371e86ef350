diff -ruN a/rtl/control_registers.sv b/rtl/control_registers.sv
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -22,7 +22,9 @@
   output logic         gain_start,
   input  logic         gain_busy,
   input  logic         gain_done,
-  input  logic [31:0]  gain_read_data
+  input  logic [31:0]  gain_read_data,
+  input  logic [31:0]  dark_columns,
+  output logic         dark_clear
 );
 
   logic        control_select;
@@ -31,6 +33,7 @@
   logic        left_select;
   logic        right_select;
   logic        gain_select;
+  logic        dark_select;
   logic        waits;
   logic        perform;
   logic        register_done;
@@ -48,6 +51,7 @@
   assign left_select = access_addr[11:5] == 7'h10;
   assign right_select = access_addr[11:5] == 7'h11;
   assign gain_select = access_addr[11:8] == 4'h4;
+  assign dark_select = access_addr == 12'h002;
 
   // tables wait for a gap between frames, a tick taking priority
   assign waits = (blend_select | left_select | right_select | gain_select) & frame_busy;
@@ -88,6 +92,9 @@
     end
   end
 
+  // dark-column count, cleared by any write; like CONTROL and STATUS it never waits, so the table wait is left out
+  assign dark_clear = access_valid & access_we & ~gain_busy & dark_select;
+
   // table words, each behind its own write clock gate
   for (genvar entry = 0; entry < 8; entry++) begin : gen_blend
     logic       entry_clk;
@@ -174,6 +181,7 @@
     end
   end
 
-  assign access_rdata = read_value;
+  // the count joins the read data ahead of the register port's hold multiplexer
+  assign access_rdata = read_value | (dark_select ? dark_columns : 32'd0);
 
 endmodule
diff -ruN a/rtl/dark_column_count.sv b/rtl/dark_column_count.sv
--- a/rtl/dark_column_count.sv
+++ b/rtl/dark_column_count.sv
@@ -0,0 +1,50 @@
+module dark_column_count (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        frame_start,
+  input  logic        frame_shown,
+  input  logic        tick_early,
+  input  logic        clear,
+  output logic [31:0] count
+);
+
+  logic        early_tick;
+  logic        dark_step;
+  logic [15:0] dark_frames;
+  logic [15:0] early_ticks;
+
+  // the early-tick strobe comes straight from the tick port, so it counts one cycle later
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      early_tick <= 1'b0;
+    end else begin
+      early_tick <= tick_early;
+    end
+  end
+
+  assign dark_step = frame_start & ~frame_shown;
+
+  // a clear in the cycle of a count leaves that field at 1
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      dark_frames <= '0;
+    end else if (clear) begin
+      dark_frames <= {15'd0, dark_step};
+    end else if (dark_step & (dark_frames != 16'hffff)) begin
+      dark_frames <= dark_frames + 16'd1;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      early_ticks <= '0;
+    end else if (clear) begin
+      early_ticks <= {15'd0, early_tick};
+    end else if (early_tick & (early_ticks != 16'hffff)) begin
+      early_ticks <= early_ticks + 16'd1;
+    end
+  end
+
+  assign count = {early_ticks, dark_frames};
+
+endmodule
diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -11,4 +11,5 @@
 rtl/gain_memory.sv
 rtl/calibration_lane.sv
 rtl/frame_scheduler.sv
+rtl/dark_column_count.sv
 rtl/glv_datapath.sv
diff -ruN a/rtl/frame_scheduler.sv b/rtl/frame_scheduler.sv
--- a/rtl/frame_scheduler.sv
+++ b/rtl/frame_scheduler.sv
@@ -22,6 +22,7 @@
   output logic        code_keep,
   output logic        drv_valid,
   output logic        drv_frame_start,
+  output logic        frame_shown,
   output logic        underrun_set,
   output logic        tick_early_set
 );
@@ -37,7 +38,6 @@
   logic [31:1]       following_flips;
   logic [25:0]       period;
   logic              window;
-  logic              frame_shown;
   logic              flush_pending;
   logic              flush_now;
   logic              in_flight;
diff -ruN a/rtl/glv_datapath.sv b/rtl/glv_datapath.sv
--- a/rtl/glv_datapath.sv
+++ b/rtl/glv_datapath.sv
@@ -46,6 +46,9 @@
   logic [31:0]  gain_read_data;
   logic         underrun_set;
   logic         tick_early_set;
+  logic         frame_shown;
+  logic         dark_clear;
+  logic [31:0]  dark_columns;
   logic         framing_set;
   logic         frame_busy;
   logic [1:0]   half_free;
@@ -136,7 +139,9 @@
     .gain_start     (gain_start),
     .gain_busy      (gain_busy),
     .gain_done      (gain_done),
-    .gain_read_data (gain_read_data)
+    .gain_read_data (gain_read_data),
+    .dark_columns   (dark_columns),
+    .dark_clear     (dark_clear)
   );
 
   // raster input and corner turn
@@ -202,10 +207,22 @@
     .code_keep       (code_keep),
     .drv_valid       (drv_valid),
     .drv_frame_start (drv_frame_start),
+    .frame_shown     (frame_shown),
     .underrun_set    (underrun_set),
     .tick_early_set  (tick_early_set)
   );
 
+  // lost columns of a plate, added in release 1.1
+  dark_column_count u_dark_columns (
+    .clk         (core_clk),
+    .rst_n       (core_reset_n),
+    .frame_start (drv_frame_start),
+    .frame_shown (frame_shown),
+    .tick_early  (tick_early_set),
+    .clear       (dark_clear),
+    .count       (dark_columns)
+  );
+
   column_reader u_column_reader (
     .clk            (core_clk),
     .rst_n          (core_reset_n),
--- a/design.json
+++ b/design.json
@@ -14,6 +14,7 @@
     "rtl/gain_memory.sv",
     "rtl/calibration_lane.sv",
     "rtl/frame_scheduler.sv",
+    "rtl/dark_column_count.sv",
     "rtl/glv_datapath.sv"
   ],
   "inc": [],
