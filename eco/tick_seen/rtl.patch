diff -ruN a/rtl/control_registers.sv b/rtl/control_registers.sv
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -12,6 +12,8 @@
   input  logic         underrun_set,
   input  logic         tick_early_set,
   input  logic         framing_set,
+  input  logic         tick_seen,
+  output logic         tick_seen_clear,
   output logic         enable,
   output logic         enable_fall,
   output logic         load,
@@ -92,6 +94,9 @@
     end
   end
 
+  // a write of one clears TICK_SEEN, unless a tick comes in the same cycle
+  assign tick_seen_clear = status_write & access_wdata[3];
+
   // dark-column count, cleared by any write; like CONTROL and STATUS it never waits, so the table wait is left out
   assign dark_clear = access_valid & access_we & ~gain_busy & dark_select;
 
@@ -181,7 +186,7 @@
     end
   end
 
-  // the count joins the read data ahead of the register port's hold multiplexer
-  assign access_rdata = read_value | (dark_select ? dark_columns : 32'd0);
+  // the count and TICK_SEEN join the read data ahead of the register port's hold multiplexer
+  assign access_rdata = read_value | (dark_select ? dark_columns : 32'd0) | {28'd0, status_select & tick_seen, 3'd0};
 
 endmodule
diff -ruN a/rtl/glv_datapath.sv b/rtl/glv_datapath.sv
--- a/rtl/glv_datapath.sv
+++ b/rtl/glv_datapath.sv
@@ -50,6 +50,8 @@
   logic         dark_clear;
   logic [31:0]  dark_columns;
   logic         framing_set;
+  logic         spare_c08_flop;
+  logic         tick_seen_clear;
   logic         frame_busy;
   logic [1:0]   half_free;
   logic [1:0]   half_filling;
@@ -129,6 +131,8 @@
     .underrun_set   (underrun_set),
     .tick_early_set (tick_early_set),
     .framing_set    (framing_set),
+    .tick_seen      (spare_c08_flop),
+    .tick_seen_clear (tick_seen_clear),
     .enable         (enable),
     .enable_fall    (enable_fall),
     .load           (load),
@@ -144,6 +148,17 @@
     .dark_clear     (dark_clear)
   );
 
+  // TICK_SEEN, set by every tick while the core is out of reset, whatever ENABLE is. Release 1.5 keeps it in the
+  // spare flop of cluster spare_c08, and the register takes that flop's name, so that the changed layout's netlist
+  // and this RTL compare register by register.
+  always_ff @(posedge core_clk or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      spare_c08_flop <= 1'b0;
+    end else begin
+      spare_c08_flop <= drum_tick | (spare_c08_flop & ~tick_seen_clear);
+    end
+  end
+
   // raster input and corner turn
   raster_formatter u_formatter (
     .clk           (core_clk),
