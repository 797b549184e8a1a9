diff -ruN a/rtl/interleaver.sv b/rtl/interleaver.sv
--- a/rtl/interleaver.sv
+++ b/rtl/interleaver.sv
@@ -16,6 +16,7 @@
   input  logic         out_marker,
   output logic         out_done,
   output logic         busy,
+  input  logic         hold_output,
 
   output logic         table_read,
   output logic [7:0]   table_key,
@@ -94,7 +95,8 @@
   logic        credit_ok;
   logic        read_inflight;
 
-  assign accept = (state == IDLE) & out_start;
+  // commit point of a segment
+  assign accept = (state == IDLE) & out_start & ~hold_output;
   assign empty_segment = (out_count == 12'd0);
   assign silent_end = accept & empty_segment & ~out_marker;
   assign marker_push = (state == EMIT) & marker_pending & credit_ok & ~read_inflight;
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -15,6 +15,7 @@
   output logic [255:0] weight_flat,
   output logic [19:0]  charge_limit,
   output logic [11:0]  count_limit,
+  output logic         hold_output,
 
   input  logic         err_format,
   input  logic         err_triangle,
@@ -50,6 +51,7 @@
   localparam logic [3:0] SLOT_SEGMENTS_IN = 4'h4;
   localparam logic [3:0] SLOT_SEGMENTS_OUT = 4'h5;
   localparam logic [3:0] SLOT_SHOTS_OUT = 4'h6;
+  localparam logic [3:0] SLOT_CONTROL = 4'h7;
 
   // address decode
   logic       low_page;
@@ -105,6 +107,23 @@
       count_limit <= access_wdata[11:0];
   end
 
+  // output hold
+  // CONTROL is an ungated flop with a load multiplexer, an exception to the clock-gating rule,
+  // because the bit is made in metal from a spare flop: a metal change has no clock gate to use,
+  // spare flops sit on the ungated clk_core, and the clock tree is frozen. It is reset by
+  // core_reset[7] of u_core_reset, this file's copy, which synthesis merges into
+  // u_core_reset.tail and which the layout takes too.
+  logic control_write;
+
+  assign control_write = write & low_page & (slot == SLOT_CONTROL);
+
+  always_ff @(posedge clk) begin
+    if (reset)
+      hold_output <= 1'b0;
+    else if (control_write)
+      hold_output <= access_wdata[0];
+  end
+
   // dose weights
   for (genvar c = 0; c < 32; c++) begin : g_weight
     logic       weight_write;
@@ -212,6 +231,7 @@
       SLOT_SEGMENTS_IN:  low_word = total[0];
       SLOT_SEGMENTS_OUT: low_word = total[1];
       SLOT_SHOTS_OUT:    low_word = total[2];
+      SLOT_CONTROL:      low_word = {31'd0, hold_output};
       4'h8:              low_word = {16'd0, error_count[0]};
       4'h9:              low_word = {16'd0, error_count[1]};
       4'hA:              low_word = {16'd0, error_count[2]};
diff -ruN a/rtl/segment_control.sv b/rtl/segment_control.sv
--- a/rtl/segment_control.sv
+++ b/rtl/segment_control.sv
@@ -28,6 +28,7 @@
   output logic [23:0] out_field,
   output logic        out_marker,
   input  logic        out_done,
+  input  logic        hold_output,
   output logic        busy
 );
 
@@ -210,7 +211,8 @@
       out_busy <= 1'b0;
       field_known <= 1'b0;
     end else begin
-      out_start <= finish_last;
+      // a held segment keeps its offer up until the hold is cleared
+      out_start <= finish_last | (out_start & hold_output);
       if (finish_last) begin
         out_busy <= 1'b1;
         field_known <= 1'b1;
diff -ruN a/rtl/ssa.sv b/rtl/ssa.sv
--- a/rtl/ssa.sv
+++ b/rtl/ssa.sv
@@ -163,6 +163,7 @@
   logic        out_marker;
   logic        out_done;
   logic        engine_busy;
+  logic        hold_output;
 
   segment_control #(.MERGE_WAYS(MERGE_WAYS)) u_segment_control (
     .clk             (clk_core),
@@ -192,6 +193,7 @@
     .out_field       (out_field),
     .out_marker      (out_marker),
     .out_done        (out_done),
+    .hold_output     (hold_output),
     .busy            (engine_busy)
   );
 
@@ -381,6 +383,7 @@
     .out_marker     (out_marker),
     .out_done       (out_done),
     .busy           (output_busy),
+    .hold_output    (hold_output),
     .table_read     (ilv_table_read),
     .table_key      (ilv_table_key),
     .table_grant    (ilv_table_grant),
@@ -440,6 +443,7 @@
     .weight_flat         (weight_flat),
     .charge_limit        (charge_limit),
     .count_limit         (count_limit),
+    .hold_output         (hold_output),
     .err_format          (err_format),
     .err_triangle        (err_triangle),
     .err_clipped         (err_clipped),
