--- a/model/es_ref_model.sv
+++ b/model/es_ref_model.sv
@@ -279,6 +279,8 @@
   localparam int DECISION_DELAY = 3;
   localparam int SWITCH_DELAY   = 2;
   localparam int COMMAND_DELAY  = 7;
+  localparam int WRITE_DELAY    = 5;
+  localparam int SLIP_HISTORY   = 256;
   localparam int LINK_EARLIEST  = 2;
   localparam int LINK_LATEST    = 8;
 
@@ -327,6 +329,18 @@
     int            unit_channel;
     bit            resize_same;
 
+    // Multiframe slips: MF_SLIP_COUNT and MF_SLIP as they stand after the
+    // edge that ends each of the last SLIP_HISTORY cycles
+    int            slip_count;
+    bit            slip_flag;
+    int            slips_seen;
+    longint        slip_due [$];
+    longint        count_clear_due [$];
+    longint        flag_clear_due [$];
+    longint        slip_cycle_at [SLIP_HISTORY];
+    int            slip_count_at [SLIP_HISTORY];
+    bit            slip_flag_at  [SLIP_HISTORY];
+
     // Throughput window: answers, and the idle ones by channel
     bit            window_on;
     longint        window_words;
@@ -347,6 +361,7 @@
         chan[c] = new(c);
       end
       reset_core();
+      slips_seen   = 0;
       checking     = 0;
       strict       = 0;
       lenient      = 0;
@@ -383,6 +398,68 @@
       switch_count  = 0;
       resize_on     = 0;
       unit_channel  = 0;
+      slip_count    = 0;
+      slip_flag     = 0;
+      slip_due.delete();
+      count_clear_due.delete();
+      flag_clear_due.delete();
+      for (int i = 0; i < SLIP_HISTORY; i++) begin
+        slip_cycle_at[i] = -1;
+      end
+    endfunction
+
+    // ----------------------------------------------------------------
+    // Multiframe slips
+    // ----------------------------------------------------------------
+    // A start in cycle m with an ingress word of a slot other than 0 is
+    // judged in W2 and counted at the edge that ends cycle m + 2. A write
+    // whose first access edge falls in cycle a takes effect at the edge
+    // that ends cycle a + 5. A slip at the edge of a clear is kept.
+    function void note_slip(longint cycle);
+      slip_due.push_back(cycle + SWITCH_DELAY);
+      slips_seen++;
+    endfunction
+
+    function void clear_slip_count(longint access_cycle);
+      count_clear_due.push_back(access_cycle + WRITE_DELAY);
+    endfunction
+
+    function void clear_slip_flag(longint access_cycle);
+      flag_clear_due.push_back(access_cycle + WRITE_DELAY);
+    endfunction
+
+    function void slip_edge(longint cycle);
+      bit slip;
+      slip = slip_due.size() > 0 && slip_due[0] == cycle;
+      if (slip) begin
+        void'(slip_due.pop_front());
+      end
+      if (count_clear_due.size() > 0 && count_clear_due[0] == cycle) begin
+        void'(count_clear_due.pop_front());
+        slip_count = 0;
+      end
+      if (flag_clear_due.size() > 0 && flag_clear_due[0] == cycle) begin
+        void'(flag_clear_due.pop_front());
+        slip_flag = 0;
+      end
+      if (slip) begin
+        slip_count = (slip_count < 16'hffff) ? slip_count + 1 : slip_count;
+        slip_flag  = 1;
+      end
+      slip_cycle_at[cycle % SLIP_HISTORY] = cycle;
+      slip_count_at[cycle % SLIP_HISTORY] = slip_count;
+      slip_flag_at[cycle % SLIP_HISTORY]  = slip_flag;
+    endfunction
+
+    // A read samples the core at some edge of its transfer
+    function bit slip_read_matches(int count, bit flag, bit check_count, longint from, longint to);
+      for (longint c = from - 1; c <= to; c++) begin
+        if (slip_cycle_at[c % SLIP_HISTORY] == c
+            && (check_count ? slip_count_at[c % SLIP_HISTORY] == count : slip_flag_at[c % SLIP_HISTORY] == flag)) begin
+          return 1;
+        end
+      end
+      return 0;
     endfunction
 
     // Channel of the unit's last accepted command
@@ -948,6 +1025,7 @@
         TOP_STATUS:        begin info.access = REG_RO;    info.known_reset = 0;                 info.name = "STATUS";        end
         TOP_IRQ_STATUS:    begin info.access = REG_MIXED; info.write_mask  = 32'h100;           info.name = "IRQ_STATUS";    end
         TOP_IRQ_ENABLE:    begin info.access = REG_RW;    info.write_mask  = 32'h1ff;           info.name = "IRQ_ENABLE";    end
+        TOP_REVISION:      begin info.access = REG_RO;    info.reset_value = 32'h0000_0101;     info.name = "REVISION";      end
         TOP_MAP_ARM:       begin info.access = REG_RW;    info.write_mask  = 32'hff;            info.name = "MAP_ARM";       end
         TOP_SWITCH_STATUS: begin info.access = REG_RO;                                          info.name = "SWITCH_STATUS"; end
         default: begin
@@ -986,8 +1064,8 @@
     case (offset)
       REG_CMD:             begin info.access = REG_WO;  info.known_reset = 0;          info.name = "CMD";             end
       REG_RESIZE_STATUS:   begin info.access = REG_RO;  info.reset_value = 32'h2;      info.name = "RESIZE_STATUS";   end
-      REG_IRQ_STATUS:      begin info.access = REG_W1C; info.write_mask  = 32'h3f;     info.name = "IRQ_STATUS";      end
-      REG_IRQ_ENABLE:      begin info.access = REG_RW;  info.write_mask  = 32'h3f;     info.name = "IRQ_ENABLE";      end
+      REG_IRQ_STATUS:      begin info.access = REG_W1C; info.write_mask  = 32'h7f;     info.name = "IRQ_STATUS";      end
+      REG_IRQ_ENABLE:      begin info.access = REG_RW;  info.write_mask  = 32'h7f;     info.name = "IRQ_ENABLE";      end
       REG_RAMP_START:      begin info.access = REG_RW;  info.write_mask  = 32'h1ffff;
                                  info.reset_value = 32'h10000;                         info.name = "RAMP_START";      end
       REG_RAMP_STEP:       begin info.access = REG_RW;  info.write_mask  = 32'h3ffff;  info.name = "RAMP_STEP";       end
@@ -997,6 +1075,7 @@
       REG_OVERFLOW_COUNT:  begin info.access = REG_RW;  info.write_mask  = 32'h0;      info.name = "OVERFLOW_COUNT";  end
       REG_UNDERFLOW_COUNT: begin info.access = REG_RW;  info.write_mask  = 32'h0;      info.name = "UNDERFLOW_COUNT"; end
       REG_SWITCH_COUNT:    begin info.access = REG_RO;                                 info.name = "SWITCH_COUNT";    end
+      REG_MF_SLIP_COUNT:   begin info.access = REG_RW;  info.write_mask  = 32'h0;      info.name = "MF_SLIP_COUNT";   end
       default: ;
     endcase
     return info;
--- a/tb/duvetyn_es_tb.sv
+++ b/tb/duvetyn_es_tb.sv
@@ -55,6 +55,7 @@
   longint      cycle        = 0;
   int          slot_now     = N_SLOT - 1;
   int          mf_slot      = 0;
+  bit          mf_always    = 1'b0;
   longint      quiet_at     [N_PORT];
   bit          traffic_on   = 1'b0;
   bit          grant_enable [N_PORT][N_SLOT];
@@ -1300,6 +1301,12 @@
     resume();
     $display("workload: forced overflow counted on every port, cycle %0d", bus.cycle);
 
+    // Slips of every switch away from slot 0
+    for (int p = 0; p < N_PORT; p++) begin
+      expect_slips(p);
+      $display("workload: port %0d counted %0d multiframe slips", p, ports[p].slip_count);
+    end
+
     number = 0;
     for (int p = 0; p < N_PORT; p++) begin
       number += int'(ports[p].words_out);
@@ -1873,6 +1880,12 @@
     end
     resume();
     $display("switch: slots 70 and 71 swapped with ports 2 and 5 quiet in the switching cycle, cycle %0d", bus.cycle);
+
+    // Every start away from slot 0 slipped, but the quiet one on ports 2 and 5
+    for (int p = 0; p < N_PORT; p++) begin
+      expect_slips(p);
+    end
+    $display("switch: ports counted %0d to %0d multiframe slips", ports[2].slip_count, ports[0].slip_count);
   endtask
 
   // ==================================================================
@@ -2454,8 +2467,12 @@
 
   // Standby copies are read back before the switch, while every active
   // entry is still 0, so a read that takes the wrong copy is seen. The
-  // active copies of every port are read after it.
+  // active copies of every port are read after it. Meanwhile mf_start is
+  // high in every cycle but around the switch, and every slot carries a
+  // word, so every port counts a slip in 79 cycles of 80 and its
+  // MF_SLIP_COUNT saturates.
   task check_all_maps();
+    bus.mf_always = 1'b1;
     for (int p = 0; p < N_PORT; p++) begin
       for (int s = 0; s < N_SLOT; s++) begin
         write_map_entry(p, s, unassigned_entry(p, s), unassigned_entry(p, N_SLOT + s));
@@ -2467,13 +2484,16 @@
         apb_expect(port_reg(p, REG_GNT_MAP + 12'(4 * s)), 32'(ports[p].gnt_standby[s]));
       end
     end
+    bus.mf_always = 1'b0;
     switch_ports(8'hff);
+    bus.mf_always = 1'b1;
     for (int p = 0; p < N_PORT; p++) begin
       for (int s = 0; s < N_SLOT; s++) begin
         apb_expect(port_reg(p, REG_ING_MAP_ACTIVE + 12'(4 * s)), 32'(ports[p].ing_active[s]));
         apb_expect(port_reg(p, REG_GNT_MAP_ACTIVE + 12'(4 * s)), 32'(ports[p].gnt_active[s]));
       end
     end
+    bus.mf_always = 1'b0;
     $display("registers: every map entry of every port read back, cycle %0d", bus.cycle);
   endtask
 
@@ -2598,6 +2618,139 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Multiframe slips
+  // ------------------------------------------------------------------
+  // MF_SLIP_COUNT and MF_SLIP against the model, at any edge of the read
+  task expect_slips(int p);
+    logic [31:0] value;
+    apb_read(port_reg(p, REG_MF_SLIP_COUNT), value);
+    if (value[31:16] != 0
+        || !ports[p].slip_read_matches(int'(value[15:0]), 1'b0, 1'b1, bus.apb_rsp_start_cycle, bus.apb_rsp_end_cycle)) begin
+      report_error($sformatf("port %0d MF_SLIP_COUNT reads %h, the model counts %0d", p, value, ports[p].slip_count));
+    end
+    apb_read(port_reg(p, REG_IRQ_STATUS), value);
+    if (!ports[p].slip_read_matches(0, value[6], 1'b0, bus.apb_rsp_start_cycle, bus.apb_rsp_end_cycle)) begin
+      report_error($sformatf("port %0d IRQ_STATUS reads %h, the model has MF_SLIP %b", p, value, ports[p].slip_flag));
+    end
+  endtask
+
+  // A write of MF_SLIP_COUNT, or of MF_SLIP alone to IRQ_STATUS, which the
+  // model clears at the edge at which the write takes effect
+  task clear_slips(int p, bit count, logic [31:0] value = 32'h40);
+    int edges_before;
+    edges_before = bus.apb_access_edges;
+    fork
+      apb_write(port_reg(p, count ? REG_MF_SLIP_COUNT : REG_IRQ_STATUS), count ? value : 32'h40);
+      begin
+        do begin
+          @(posedge bus.edge_clk);
+        end while (bus.apb_access_edges == edges_before);
+        if (count) begin
+          ports[p].clear_slip_count(bus.apb_rsp_access_cycle);
+        end else begin
+          ports[p].clear_slip_flag(bus.apb_rsp_access_cycle);
+        end
+      end
+    join
+  endtask
+
+  // Every count saturated; MF_SLIP raises irq only with its enable set
+  task check_saturated_slips();
+    wait_cycles(8);
+    for (int p = 0; p < N_PORT; p++) begin
+      if (ports[p].slip_count != 16'hffff) begin
+        report_error($sformatf("port %0d: %0d slips do not saturate the count", p, ports[p].slips_seen));
+      end
+      expect_slips(p);
+    end
+    apb_expect(top_reg(TOP_IRQ_STATUS), 32'h0, 32'h0ff);
+    for (int p = 0; p < N_PORT; p++) begin
+      apb_write(port_reg(p, REG_IRQ_ENABLE), 32'h40);
+      wait_cycles(20);
+      apb_expect(top_reg(TOP_IRQ_STATUS), 32'(1 << p), 32'h0ff);
+      apb_write(port_reg(p, REG_IRQ_ENABLE), 32'h0);
+      wait_cycles(20);
+      apb_expect(top_reg(TOP_IRQ_STATUS), 32'h0, 32'h0ff);
+    end
+    apb_write(top_reg(TOP_IRQ_ENABLE), 32'h001);
+    apb_write(port_reg(0, REG_IRQ_ENABLE), 32'h40);
+    expect_irq_pin(1'b1, "MF_SLIP of port 0 set and enabled");
+    clear_slips(0, 1'b0);
+    expect_irq_pin(1'b0, "MF_SLIP of port 0 cleared");
+    apb_write(port_reg(0, REG_IRQ_ENABLE), 32'h0);
+    apb_write(top_reg(TOP_IRQ_ENABLE), 32'h0);
+
+    // A write of any value clears the count
+    for (int p = 0; p < N_PORT; p++) begin
+      clear_slips(p, 1'b1, 32'hffff_0000 | 32'(p));
+      clear_slips(p, 1'b0);
+      expect_slips(p);
+    end
+    $display("registers: MF_SLIP_COUNT saturated on every port after %0d slips, cycle %0d",
+             ports[0].slips_seen, bus.cycle);
+  endtask
+
+  // A clear that takes effect at the edge that counts a slip leaves the
+  // count at 1 and MF_SLIP set, and one an edge later leaves 0 and clear.
+  // mf_start is placed from the write's first access edge, on a slot
+  // other than 0, with the next natural start moved away.
+  task slip_at_clear(int p, bit count, int lead);
+    logic [31:0] value;
+    longint      away_cycle;
+    longint      target;
+    int          edges_before;
+    realtime     before_gap;
+    while (bus.slot_now < 8 || bus.slot_now > 40) begin
+      @(posedge bus.edge_clk);
+    end
+    away_cycle   = bus.cycle + START_AWAY;
+    bus.mf_slot  = (bus.slot_now + START_AWAY) % N_SLOT;
+    edges_before = bus.apb_access_edges;
+    target       = -1;
+    fork
+      apb_write(port_reg(p, count ? REG_MF_SLIP_COUNT : REG_IRQ_STATUS), count ? 32'h0 : 32'h40);
+      begin
+        do begin
+          @(posedge bus.edge_clk);
+        end while (bus.apb_access_edges == edges_before);
+        if (count) begin
+          ports[p].clear_slip_count(bus.apb_rsp_access_cycle);
+        end else begin
+          ports[p].clear_slip_flag(bus.apb_rsp_access_cycle);
+        end
+        target      = bus.apb_rsp_access_cycle + WRITE_DELAY - SWITCH_DELAY - lead;
+        bus.mf_slot = (bus.apb_rsp_access_slot + WRITE_DELAY - SWITCH_DELAY - lead) % N_SLOT;
+      end
+    join
+    before_gap = bus.apb_rsp_access_time - bus.apb_rsp_access_core_time;
+    if (before_gap < 0.01 || bus.core_period - before_gap < 0.01) begin
+      report_error($sformatf("APB edge at %0.3f ns is %0.3f ns from a core edge: the clear's edge is a race",
+                             bus.apb_rsp_access_time, before_gap));
+    end
+    if (target >= away_cycle) begin
+      report_error($sformatf("placed multiframe start of cycle %0d comes after the one of cycle %0d", target, away_cycle));
+    end
+    wait_until_cycle(target + 8);
+    bus.mf_slot = 0;
+    apb_read(port_reg(p, count ? REG_MF_SLIP_COUNT : REG_IRQ_STATUS), value);
+    if ((count ? value[15:0] : 16'(value[6])) != 16'(lead == 0)) begin
+      report_error($sformatf("port %0d: %s cleared %s the slip's edge reads %h",
+                             p, count ? "MF_SLIP_COUNT" : "MF_SLIP", (lead == 0) ? "at" : "an edge after", value));
+    end
+    expect_slips(p);
+  endtask
+
+  task check_slips_at_clear();
+    for (int p = 0; p < N_PORT; p++) begin
+      for (int k = 0; k < 4; k++) begin
+        slip_at_clear(p, k[1], k[0]);
+      end
+    end
+    $display("registers: MF_SLIP_COUNT and MF_SLIP cleared at a slip's edge and an edge after it on every port, cycle %0d",
+             bus.cycle);
+  endtask
+
+  // ------------------------------------------------------------------
   // Every channel of every port opened, closed and reset
   // ------------------------------------------------------------------
   // A refused command sets REFUSED, so each batch of commands is judged
@@ -2688,7 +2841,9 @@
       end
     end
     check_all_maps();
+    check_saturated_slips();
     check_writes_at_copy();
+    check_slips_at_clear();
     check_all_channels();
 
     // Port interrupt enables and the W1C status
@@ -2899,6 +3054,7 @@
     logic [127:0] word;
     bit           grant;
     bit           quiet;
+    bit           start;
     if (models_ready) begin
       bus.cycle          = bus.cycle + 1;
       bus.core_period    = $realtime - bus.core_rise_time;
@@ -2915,9 +3071,10 @@
         end
       end
 
-      // Answers of the cycle that just ended
+      // Answers and slip counts of the cycle that just ended
       for (int p = 0; p < N_PORT; p++) begin
         ports[p].check_egress(bus.cycle - 1, bus.egr_valid[p], bus.egr_data[p]);
+        ports[p].slip_edge(bus.cycle - 1);
       end
 
       // Calendar and map switch
@@ -2956,7 +3113,9 @@
         end
       end
 
-      // Grants and ingress words of this cycle; a quiet cycle has neither
+      // Grants and ingress words of this cycle; a quiet cycle has neither.
+      // A multiframe start with a word of a slot other than 0 slips.
+      start = bus.mf_always || bus.slot_now == bus.mf_slot;
       for (int p = 0; p < N_PORT; p++) begin
         quiet = (bus.cycle == bus.quiet_at[p]);
         grant = bus.traffic_on && bus.grant_enable[p][bus.slot_now] && !quiet;
@@ -2973,8 +3132,11 @@
         bus.ing_data[p]  <= word;
         bus.gnt_valid[p] <= grant;
         bus.gnt_slot[p]  <= SLOT_W'(bus.slot_now);
+        if (start && word_valid && bus.slot_now != 0 && bus.rst_n) begin
+          ports[p].note_slip(bus.cycle);
+        end
       end
-      bus.mf_start <= (bus.slot_now == bus.mf_slot);
+      bus.mf_start <= start;
     end
   end
 
