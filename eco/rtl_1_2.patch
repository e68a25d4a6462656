diff -ruN a/rtl/es_port.sv b/rtl/es_port.sv
--- a/rtl/es_port.sv
+++ b/rtl/es_port.sv
@@ -187,6 +187,7 @@
   logic [7:0]                    ramp_count;
   logic [15:0]                   ramp_interval;
   logic [3:0]                    resize_phase;
+  logic                          unlink_wait;
   logic [2:0]                    resize_error;
   logic                          done_event;
   logic                          refused_event;
@@ -374,6 +375,7 @@
     .link_write_segment    (path_link_segment),
     .link_write_next       (path_link_next),
     .resize_channel        (resize_channel),
+    .unlink_wait           (unlink_wait),
     .insert_pending        (insert_pending),
     .insert_segment        (insert_segment),
     .remove_pending        (remove_pending),
@@ -419,6 +421,8 @@
     .resize_rate_enable    (rate_enable),
     .resize_rate           (rate),
     .resize_shrink         (shrink),
+    .resize_shrink_ready   (resize_phase == PH_SHRINK_READY),
+    .unlink_wait           (unlink_wait),
     .underflow             (underflow),
     .drain_seen            (drain_seen),
     .egr_valid             (egr_valid),
diff -ruN a/rtl/es_rd_path.sv b/rtl/es_rd_path.sv
--- a/rtl/es_rd_path.sv
+++ b/rtl/es_rd_path.sv
@@ -54,6 +54,8 @@
   input  logic                            resize_rate_enable,
   input  logic [RATE_W-1:0]               resize_rate,
   input  logic                            resize_shrink,
+  input  logic                            resize_shrink_ready,
+  output logic                            unlink_wait,
 
   output logic                            underflow,
   output logic                            drain_seen,
@@ -172,6 +174,26 @@
 
   assign sum    = (ACC_W+1)'(stored_context.accumulator) + (ACC_W+1)'(stored_context.increment);
   assign carry  = sum[ACC_W];
+
+  // Release 1.2: the increment that the shrinking channel stored at its
+  // last grant before the switch was formed at the ramp's last value, and
+  // after the switch each of its grants meets a word, so a grant left idle
+  // by it would raise the fill for good. In phase 9 the channel's grants
+  // read whenever it holds a word, and the write path holds the removal
+  // until the first of them has come. A stored increment is at most
+  // 65536, so the carry is the OR of its top bit and the carry out of the
+  // lower 16 bits, which is the form that the spare gates build.
+  logic [ACC_W:0]      low_sum;
+  logic                unlink_catch_up;
+  logic                read_carry;
+
+  assign low_sum         = (ACC_W+1)'(stored_context.accumulator) + (ACC_W+1)'(stored_context.increment[ACC_W-1:0]);
+  assign unlink_catch_up = g3_resize && resize_shrink && !resize_rate_enable;
+  assign read_carry      = low_sum[ACC_W] || stored_context.increment[ACC_W] || unlink_catch_up;
+
+  always_ff @(posedge clk) begin
+    unlink_wait <= rst_n && (resize_shrink_ready || (unlink_wait && !(g3_valid && g3_resize)));
+  end
   assign fill   = state_write_count - state_read_count;
   assign target = FILL_W'(state_segments) * FILL_W'(SEG_WORDS / 2)
                 - (g3_resize && resize_shrink ? FILL_W'(SEG_WORDS / 2) : '0);
@@ -179,7 +201,7 @@
   assign nominal = g3_resize && resize_rate_enable ? resize_rate : RATE_ONE;
 
   assign due       = g3_valid && state_active && state_primed && carry;
-  assign take      = due && fill != '0;
+  assign take      = g3_valid && state_active && state_primed && read_carry && fill != '0;
   assign underflow = due && fill == '0;
 
   // Both increments are formed from the fill alone and the decision
diff -ruN a/rtl/es_revision.sv b/rtl/es_revision.sv
--- a/rtl/es_revision.sv
+++ b/rtl/es_revision.sv
@@ -6,8 +6,9 @@
   output logic [15:0] revision
 );
 
-  // Release 1.1: major in [15:8], minor in [7:0]
-  localparam logic [15:0] VALUE = 16'h0101;
+  // Release 1.2: major in [15:8], minor in [7:0]. In the layout, bits 0
+  // and 1 are moved to spare tie cells of the new value.
+  localparam logic [15:0] VALUE = 16'h0102;
 
   // Each bit has its own tie cell, so that a metal-only change can move
   // one bit to a tie cell of the other value.
diff -ruN a/rtl/es_wr_path.sv b/rtl/es_wr_path.sv
--- a/rtl/es_wr_path.sv
+++ b/rtl/es_wr_path.sv
@@ -59,6 +59,7 @@
   output logic [SEG_W-1:0]      link_write_next,
 
   input  logic [CHAN_W-1:0]     resize_channel,
+  input  logic                  unlink_wait,
   input  logic                  insert_pending,
   input  logic [SEG_W-1:0]      insert_segment,
   input  logic                  remove_pending,
@@ -128,7 +129,7 @@
 
   always_ff @(posedge clk) begin
     w3_channel <= map_channel;
-    w3_resize  <= map_channel == resize_channel;
+    w3_resize  <= map_channel == resize_channel && !unlink_wait;
     w3_data    <= w2_data;
   end
 
