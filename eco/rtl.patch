diff -ruN a/model/TIEHIx1_ASAP7_75t_R.sv b/model/TIEHIx1_ASAP7_75t_R.sv
--- a/model/TIEHIx1_ASAP7_75t_R.sv
+++ b/model/TIEHIx1_ASAP7_75t_R.sv
@@ -0,0 +1,11 @@
+// ======================================================================
+// TIEHIx1_ASAP7_75t_R.sv: behavioural model of the tie-high cell
+// ======================================================================
+
+module TIEHIx1_ASAP7_75t_R (
+  output logic H
+);
+
+  assign H = 1'b1;
+
+endmodule
diff -ruN a/model/TIELOx1_ASAP7_75t_R.sv b/model/TIELOx1_ASAP7_75t_R.sv
--- a/model/TIELOx1_ASAP7_75t_R.sv
+++ b/model/TIELOx1_ASAP7_75t_R.sv
@@ -0,0 +1,11 @@
+// ======================================================================
+// TIELOx1_ASAP7_75t_R.sv: behavioural model of the tie-low cell
+// ======================================================================
+
+module TIELOx1_ASAP7_75t_R (
+  output logic L
+);
+
+  assign L = 1'b0;
+
+endmodule
diff -ruN a/rtl/es_apb_regs.sv b/rtl/es_apb_regs.sv
--- a/rtl/es_apb_regs.sv
+++ b/rtl/es_apb_regs.sv
@@ -62,9 +62,11 @@
   logic              sel_status;
   logic              sel_irq_status;
   logic              sel_irq_enable;
+  logic              sel_revision;
   logic              sel_any;
   logic              local_err;
   logic [31:0]       local_rdata;
+  logic [15:0]       revision;
 
   logic              ready_q;
   logic              slverr_q;
@@ -121,11 +123,13 @@
   assign sel_status     = local_hit && (offset == TOP_STATUS[7:0]);
   assign sel_irq_status = local_hit && (offset == TOP_IRQ_STATUS[7:0]);
   assign sel_irq_enable = local_hit && (offset == TOP_IRQ_ENABLE[7:0]);
-  assign sel_any        = sel_id | sel_ctrl | sel_pll_cfg | sel_bypass | sel_status | sel_irq_status | sel_irq_enable;
+  assign sel_revision   = local_hit && (offset == TOP_REVISION[7:0]);
+  assign sel_any        = sel_id | sel_ctrl | sel_pll_cfg | sel_bypass | sel_status | sel_irq_status | sel_irq_enable
+                        | sel_revision;
 
   // Refused top accesses
   assign local_err = local_hit & (~sel_any
-                                  | (apb_pwrite & (sel_id | sel_status))
+                                  | (apb_pwrite & (sel_id | sel_status | sel_revision))
                                   | (apb_pwrite & (sel_pll_cfg | sel_bypass) & ~core_in_reset));
 
   // ------------------------------------------------------------------
@@ -133,6 +137,10 @@
   // ------------------------------------------------------------------
   assign irq_status = {lock_lost, port_irq_sync};
 
+  es_revision u_revision (
+    .revision (revision)
+  );
+
   always_comb begin
     local_rdata = '0;
     if (sel_id) begin
@@ -156,6 +164,9 @@
     if (sel_irq_enable) begin
       local_rdata[IRQ_W-1:0] = irq_enable;
     end
+    if (sel_revision) begin
+      local_rdata[15:0] = revision;
+    end
   end
 
   // ------------------------------------------------------------------
diff -ruN a/rtl/es_pkg.sv b/rtl/es_pkg.sv
--- a/rtl/es_pkg.sv
+++ b/rtl/es_pkg.sv
@@ -73,6 +73,7 @@
   localparam logic [11:0] REG_OVERFLOW_COUNT = 12'hC20;
   localparam logic [11:0] REG_UNDERFLOW_COUNT= 12'hC24;
   localparam logic [11:0] REG_SWITCH_COUNT   = 12'hC28;
+  localparam logic [11:0] REG_MF_SLIP_COUNT  = 12'hC2C;
 
   // ------------------------------------------------------------------
   // Top register offsets
@@ -84,6 +85,7 @@
   localparam logic [11:0] TOP_STATUS         = 12'h010;
   localparam logic [11:0] TOP_IRQ_STATUS     = 12'h014;
   localparam logic [11:0] TOP_IRQ_ENABLE     = 12'h018;
+  localparam logic [11:0] TOP_REVISION       = 12'h01C;
   localparam logic [11:0] TOP_MAP_ARM        = 12'h100;
   localparam logic [11:0] TOP_SWITCH_STATUS  = 12'h104;
   localparam logic [11:0] TOP_FREE_COUNT     = 12'h140;
diff -ruN a/rtl/es_port.sv b/rtl/es_port.sv
--- a/rtl/es_port.sv
+++ b/rtl/es_port.sv
@@ -77,6 +77,7 @@
   // Nets
   // ------------------------------------------------------------------
   logic                          switch_now;
+  logic                          ing_word_valid;
 
   logic [SLOT_W-1:0]             ing_map_slot;
   logic                          ing_map_valid;
@@ -341,6 +342,7 @@
     .ing_valid             (ing_valid),
     .ing_slot              (ing_slot),
     .ing_data              (ing_data),
+    .word_valid            (ing_word_valid),
     .map_slot              (ing_map_slot),
     .map_valid             (ing_map_valid),
     .map_channel           (ing_map_channel),
@@ -552,6 +554,8 @@
     .cfg_err           (cfg_err),
     .cfg_rdata         (cfg_rdata),
     .mf_start          (mf_start),
+    .word_valid        (ing_word_valid),
+    .word_slot         (ing_map_slot),
     .map_arm           (map_arm),
     .armed             (armed),
     .switch_now        (switch_now),
diff -ruN a/rtl/es_port_cfg.sv b/rtl/es_port_cfg.sv
--- a/rtl/es_port_cfg.sv
+++ b/rtl/es_port_cfg.sv
@@ -24,6 +24,8 @@
   output logic [31:0]           cfg_rdata,
 
   input  logic                  mf_start,
+  input  logic                  word_valid,
+  input  logic [SLOT_W-1:0]     word_slot,
   input  logic                  map_arm,
   output logic                  armed,
   output logic                  switch_now,
@@ -66,7 +68,7 @@
   output logic                  irq
 );
 
-  localparam int IRQ_W  = 6;
+  localparam int IRQ_W  = 7;
   localparam int DATA_W = STEP_W;
   localparam int READ_W = 16 + FILL_W;
 
@@ -81,6 +83,7 @@
   localparam logic [9:0] ADDR_OVERFLOW_COUNT  = REG_OVERFLOW_COUNT[11:2];
   localparam logic [9:0] ADDR_UNDERFLOW_COUNT = REG_UNDERFLOW_COUNT[11:2];
   localparam logic [9:0] ADDR_SWITCH_COUNT    = REG_SWITCH_COUNT[11:2];
+  localparam logic [9:0] ADDR_MF_SLIP_COUNT   = REG_MF_SLIP_COUNT[11:2];
 
   localparam logic [2:0] REGION_ING_MAP        = REG_ING_MAP[11:9];
   localparam logic [2:0] REGION_GNT_MAP        = REG_GNT_MAP[11:9];
@@ -112,6 +115,15 @@
   assign switch_now = frame_start && armed && !switched;
 
   // ------------------------------------------------------------------
+  // Multiframe slip
+  // ------------------------------------------------------------------
+  // The retimed start is judged against the W2 copy of the ingress word.
+  // A start without a word carries no slot and is not judged.
+  logic                  slip;
+
+  assign slip = frame_start && word_valid && word_slot != '0;
+
+  // ------------------------------------------------------------------
   // Access: input register
   // ------------------------------------------------------------------
   logic                  request_a;
@@ -158,7 +170,7 @@
         read_only_a = 1'b1;
       end
       default: begin
-        mapped_a    = address_a >= ADDR_CMD && address_a <= ADDR_SWITCH_COUNT;
+        mapped_a    = address_a >= ADDR_CMD && address_a <= ADDR_MF_SLIP_COUNT;
         read_only_a = address_a == ADDR_RESIZE_STATUS || address_a == ADDR_SWITCH_COUNT;
       end
     endcase
@@ -248,6 +260,7 @@
   logic [15:0]           overflow_count;
   logic [15:0]           underflow_count;
   logic [15:0]           switch_count;
+  logic [15:0]           mf_slip_count;
   logic                  overflow_seen;
   logic                  underflow_seen;
 
@@ -265,7 +278,7 @@
     return count == '1 ? count : count + 16'(event_seen);
   endfunction
 
-  assign irq_events = {underflow_seen, overflow_seen, switch_now, ready_event, refused_event, done_event};
+  assign irq_events = {slip, underflow_seen, overflow_seen, switch_now, ready_event, refused_event, done_event};
 
   // An event in the cycle of a write that clears its bit or its count is
   // kept, so none is lost.
@@ -280,6 +293,7 @@
       overflow_count  <= '0;
       underflow_count <= '0;
       switch_count    <= '0;
+      mf_slip_count   <= '0;
     end else begin
       irq_status <= (irq_status & ~(store_b && address_b == ADDR_IRQ_STATUS ? data_b[IRQ_W-1:0] : '0))
                   | irq_events;
@@ -303,6 +317,7 @@
       underflow_count <= saturate(store_b && address_b == ADDR_UNDERFLOW_COUNT ? '0 : underflow_count,
                                   underflow_seen);
       switch_count    <= switch_count + 16'(switch_now);
+      mf_slip_count   <= saturate(store_b && address_b == ADDR_MF_SLIP_COUNT ? '0 : mf_slip_count, slip);
     end
   end
 
@@ -354,6 +369,7 @@
           ADDR_OVERFLOW_COUNT:  read_value = READ_W'(overflow_count);
           ADDR_UNDERFLOW_COUNT: read_value = READ_W'(underflow_count);
           ADDR_SWITCH_COUNT:    read_value = READ_W'(switch_count);
+          ADDR_MF_SLIP_COUNT:   read_value = READ_W'(mf_slip_count);
           default:              read_value = '0;
         endcase
       end
diff -ruN a/rtl/es_revision.sv b/rtl/es_revision.sv
--- a/rtl/es_revision.sv
+++ b/rtl/es_revision.sv
@@ -0,0 +1,26 @@
+// ======================================================================
+// es_revision.sv: release number on tie cells
+// ======================================================================
+
+module es_revision (
+  output logic [15:0] revision
+);
+
+  // Release 1.1: major in [15:8], minor in [7:0]
+  localparam logic [15:0] VALUE = 16'h0101;
+
+  // Each bit has its own tie cell, so that a metal-only change can move
+  // one bit to a tie cell of the other value.
+  for (genvar b = 0; b < 16; b++) begin : g_bit
+    if (VALUE[b]) begin : g_high
+      TIEHIx1_ASAP7_75t_R u_tie (
+        .H (revision[b])
+      );
+    end else begin : g_low
+      TIELOx1_ASAP7_75t_R u_tie (
+        .L (revision[b])
+      );
+    end
+  end
+
+endmodule
diff -ruN a/rtl/es_wr_path.sv b/rtl/es_wr_path.sv
--- a/rtl/es_wr_path.sv
+++ b/rtl/es_wr_path.sv
@@ -20,6 +20,7 @@
   input  logic [SLOT_W-1:0]     ing_slot,
   input  logic [WORD_W-1:0]     ing_data,
 
+  output logic                  word_valid,
   output logic [SLOT_W-1:0]     map_slot,
   input  logic                  map_valid,
   input  logic [CHAN_W-1:0]     map_channel,
@@ -107,6 +108,7 @@
   logic [N_CHAN-1:0]   w3_select;
   logic [WORD_W-1:0]   w3_data;
 
+  assign word_valid           = w2_valid;
   assign map_slot             = w2_slot;
   assign w2_hit               = w2_valid && map_valid;
   assign context_read_enable  = w2_hit;
