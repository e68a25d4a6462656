--- a/tb/duvetyn_es_tb.sv
+++ b/tb/duvetyn_es_tb.sv
@@ -115,6 +115,18 @@
     return since < APB_GUARD_NS || core_period - since < APB_GUARD_NS;
   endfunction
 
+  // Core period that a PLL setting makes from a reference period,
+  // ref_clk x M x P / N with the half period in whole picoseconds as the
+  // PLL makes it, and 0 for a zero divider
+  function automatic realtime pll_period(realtime reference, logic [15:0] setting);
+    realtime half_ps;
+    if (setting[7:0] == 0 || setting[11:8] == 0 || setting[15:12] == 0) begin
+      return 0.0;
+    end
+    half_ps = reference * 1000.0 * real'(setting[11:8]) * real'(setting[15:12]) / (2.0 * real'(setting[7:0]));
+    return 2.0 * real'(longint'(half_ps)) / 1000.0;
+  endfunction
+
   initial begin
     for (int p = 0; p < N_PORT; p++) begin
       quiet_at[p] = -1;
@@ -139,6 +151,8 @@
   real                ref_period_ns;
   real                apb_period_ns;
   int                 seed;
+  bit                 grade_pll;
+  logic [15:0]        grade_pll_cfg;
 
   task wait_cycles(int count);
     repeat (count) @(posedge bus.edge_clk);
@@ -161,6 +175,26 @@
     return (bus.slot_now - bus.mf_slot + N_SLOT) % N_SLOT;
   endfunction
 
+  // ------------------------------------------------------------------
+  // Core cycles from times
+  // ------------------------------------------------------------------
+  // The core period as measured, to the picosecond, so that a whole
+  // ratio of APB and core periods stays whole
+  function longint core_period_ps();
+    return longint'(bus.core_period * 1000.0);
+  endfunction
+
+  // Core cycles that a time takes, rounded up
+  function longint cycles_in(real ns);
+    return (longint'(ns * 1000.0) + core_period_ps() - 1) / core_period_ps();
+  endfunction
+
+  // Core cycles of one APB cycle as the arm and the sweep count them:
+  // the whole ones plus one, so 5 for 4 ns at 1.0 ns and at 0.888 ns
+  function int apb_core_cycles();
+    return int'(longint'(apb_period_ns * 1000.0) / core_period_ps()) + 1;
+  endfunction
+
   task set_checking(bit on);
     for (int p = 0; p < N_PORT; p++) begin
       ports[p].checking = on;
@@ -436,32 +470,54 @@
   // return takes effect at the edge that ends a cycle of that slot, and
   // gives the cycle of its first access edge. The access edge comes two
   // apb_clk cycles after the next rising edge, and a low phase stretched
-  // by whole core periods moves it to any core cycle.
+  // by less than one APB cycle moves it to a time in the core cycle
+  // wanted. The time is taken from the core edges' times, so any ratio
+  // of the periods works.
   task place_write(int slot, output longint access_cycle);
+    realtime rise_time;
+    realtime earliest;
+    realtime edge_time;
     realtime access_time;
-    int      late;
-    int      apb_cycles;
+    longint  cycle;
+    longint  last_cycle;
+    bit      placed;
     access_cycle = -1;
-    while (slot >= 0) begin
+    placed       = 1'b0;
+    while (slot >= 0 && !placed) begin
       @(negedge bus.apb_clk);
+      rise_time = $realtime + apb_period_ns / 2.0;
       #(apb_period_ns / 4.0);
-      apb_cycles   = $rtoi(apb_period_ns / bus.core_period + 0.5);
-      access_time  = $realtime + apb_period_ns / 4.0 + 2.0 * apb_period_ns;
-      access_cycle = bus.cycle + $rtoi((access_time - bus.core_rise_time) / bus.core_period);
-      if (bus.near_core_edge(access_time)) begin
-        continue;
-      end
-      late         = (slot - int'((bus.slot_now + access_cycle + COMMAND_DELAY + 1 - DECISION_DELAY - bus.cycle) % N_SLOT)
-                      + N_SLOT) % N_SLOT;
-      if (late == 0) begin
-        break;
-      end
-      if (late % apb_cycles != 0) begin
-        bus.apb_stretch = bus.core_period * (late % apb_cycles);
+      earliest   = rise_time + 2.0 * apb_period_ns;
+      cycle      = bus.cycle + $rtoi((earliest - bus.core_rise_time) / bus.core_period);
+      last_cycle = bus.cycle + $rtoi((earliest + apb_period_ns - bus.core_rise_time) / bus.core_period);
+      for (; cycle <= last_cycle && !placed; cycle++) begin
+        if ((bus.slot_now + int'(cycle - bus.cycle) + COMMAND_DELAY + 1 - DECISION_DELAY) % N_SLOT != slot) begin
+          continue;
+        end
+
+        // From the middle of the cycle outwards, in steps of 10 ps
+        edge_time = bus.core_rise_time + real'(cycle - bus.cycle) * bus.core_period;
+        for (int k = 0; k < int'(bus.core_period * 100.0) && !placed; k++) begin
+          access_time = edge_time + bus.core_period / 2.0 + ((k % 2 == 0) ? -0.01 : 0.01) * real'((k + 1) / 2);
+          if (access_time >= earliest && access_time < earliest + apb_period_ns
+              && access_clear(access_time) && access_clear(access_time - apb_period_ns)
+              && access_clear(access_time - 2.0 * apb_period_ns)) begin
+            placed          = 1'b1;
+            access_cycle    = cycle;
+            bus.apb_stretch = access_time - earliest;
+          end
+        end
       end
     end
   endtask
 
+  // The clock's guard moves a rising edge near a core edge, so the
+  // access edge and the two rising edges before it keep 10 ps more than
+  // the guard from every core edge, for the stretch's rounding
+  function bit access_clear(realtime edge_time);
+    return !bus.near_core_edge(edge_time - 0.01) && !bus.near_core_edge(edge_time + 0.01);
+  endfunction
+
   // A growth or shrink that the port accepts, COMMAND_DELAY cycles after
   // the first access edge of its CMD write. With slot 0 or more, the
   // first grant decided at a shrink's first value comes in that slot.
@@ -596,7 +652,7 @@
   task arm_pinned(logic [7:0] mask, output longint target);
     longint first_start;
     int     apb_cycles;
-    apb_cycles = int'(apb_period_ns + 0.5);
+    apb_cycles = apb_core_cycles();
     do begin
       @(posedge bus.edge_clk);
     end while (mf_phase() != N_SLOT + 1 - apb_cycles);
@@ -808,6 +864,54 @@
     end
   endtask
 
+  // edge_clk's period against ref_clk x M x P / N of the setting in force
+  task expect_pll_period(logic [15:0] setting);
+    realtime edge_time;
+    realtime period;
+    realtime expected;
+    expected = bus.pll_period(ref_period_ns, setting);
+    @(posedge bus.edge_clk);
+    edge_time = $realtime;
+    @(posedge bus.edge_clk);
+    period = $realtime - edge_time;
+    if (period < expected * 0.99 || period > expected * 1.01) begin
+      report_error($sformatf("edge_clk period %0.3f ns with PLL_CFG %h, expected %0.3f ns from ref_clk at %0.3f ns",
+                             period, setting, expected, ref_period_ns));
+    end
+  endtask
+
+  // PLL_CFG that the bench's bring-up leaves for the run's traffic
+  function logic [15:0] traffic_pll_cfg();
+    return grade_pll ? grade_pll_cfg : PLL_CFG_RESET;
+  endfunction
+
+  // ------------------------------------------------------------------
+  // The grade's clock
+  // ------------------------------------------------------------------
+  // Software changes the setting with the core held in soft reset,
+  // releases the core, which runs once the PLL has locked again, and
+  // clears the LOCK_LOST that the relock set
+  task grade_clock_up(logic [15:0] setting_before);
+    if (!grade_pll) begin
+      return;
+    end
+    apb_expect(top_reg(TOP_PLL_CFG), 32'(setting_before));
+    set_lenient(1'b1);
+    apb_write(top_reg(TOP_CTRL), 32'h1);
+    apb_expect(top_reg(TOP_STATUS), 32'h2, 32'h2);
+    wait_cycles(8);
+    flush_model();
+    set_lenient(1'b0);
+    apb_write(top_reg(TOP_PLL_CFG), 32'(grade_pll_cfg));
+    apb_expect(top_reg(TOP_PLL_CFG), 32'(grade_pll_cfg));
+    apb_write(top_reg(TOP_CTRL), 32'h0);
+    wait_core_up();
+    apb_expect(top_reg(TOP_IRQ_STATUS), (grade_pll_cfg != setting_before) ? 32'h100 : 32'h0, 32'h100);
+    apb_write(top_reg(TOP_IRQ_STATUS), 32'h100);
+    apb_expect(top_reg(TOP_IRQ_STATUS), 32'h0, 32'h100);
+    expect_pll_period(grade_pll_cfg);
+  endtask
+
   task bring_up();
     bus.rst_n_drive     = 1'b0;
     bus.apb_rst_n_drive = 1'b0;
@@ -816,6 +920,7 @@
     repeat (2) @(posedge bus.apb_clk);
     bus.rst_n_drive = 1'b1;
     wait_core_up();
+    grade_clock_up(PLL_CFG_RESET);
     wait_cycles(8);
     set_checking(1'b1);
     bus.traffic_on = 1'b1;
@@ -982,9 +1087,10 @@
     return (SWEEP_STRIDE * step) % N_SLOT;
   endfunction
 
-  // A status read takes about 28 core cycles at 4 ns; limit 0 reads all
+  // A status read takes about 28 ns at 4 ns, and none starts within
+  // 40 ns of the limit; limit 0 reads all
   task read_status_until(longint limit);
-    while (status_port.size() > 0 && (limit == 0 || bus.cycle + 40 < limit)) begin
+    while (status_port.size() > 0 && (limit == 0 || bus.cycle + cycles_in(40.0) < limit)) begin
       check_status_running(status_port.pop_front(), status_channel.pop_front());
     end
   endtask
@@ -993,7 +1099,7 @@
     int     apb_cycles;
     int     distance;
     longint target;
-    apb_cycles = int'(apb_period_ns + 0.5);
+    apb_cycles = apb_core_cycles();
     for (int i = 0; i < N_SLOT; i++) begin
       bus.mf_slot = sweep_slot(i);
       distance    = (N_SLOT + 1 - apb_cycles - mf_phase() + N_SLOT) % N_SLOT;
@@ -1676,7 +1782,7 @@
     // so the brackets fall at different phases.
     for (int p = 0; p < N_PORT; p++) begin
       last_cycle = switch_cycle + SWITCH_DELAY + ports[p].ramp_length();
-      poll_from  = last_cycle - 40 - longint'(apb_period_ns) * (p % 7);
+      poll_from  = last_cycle - 40 - longint'(apb_period_ns * (p % 7) * 1000.0 / real'(core_period_ps()));
       if (bus.cycle > poll_from) begin
         report_error($sformatf("port %0d: reads for the ramp end of cycle %0d start late, in cycle %0d",
                                p, last_cycle, bus.cycle));
@@ -1827,7 +1933,7 @@
 
   task run_setup_steps(longint limit);
     setup_step_t step;
-    while (setup_steps.size() > 0 && (limit == 0 || bus.cycle + 40 < limit)) begin
+    while (setup_steps.size() > 0 && (limit == 0 || bus.cycle + cycles_in(40.0) < limit)) begin
       step = setup_steps.pop_front();
       case (step.kind)
         SETUP_OPEN:    open_channel(step.port, step.channel);
@@ -2687,6 +2793,7 @@
 
   task test_core_reset();
     logic [31:0] value;
+    logic [15:0] kept_setting;
     real         edge_time;
     real         period;
     bring_up();
@@ -2700,7 +2807,7 @@
     pulse_core_reset(30);
     set_checking(1'b1);
     apb_expect(top_reg(TOP_IRQ_ENABLE), 32'h155);
-    apb_expect(top_reg(TOP_PLL_CFG), 32'(PLL_CFG_RESET));
+    apb_expect(top_reg(TOP_PLL_CFG), 32'(traffic_pll_cfg()));
     for (int p = 0; p < N_PORT; p++) begin
       expect_free_count(p);
     end
@@ -2715,7 +2822,7 @@
     wait_cycles(80 * 6);
     apb_write(top_reg(TOP_PLL_CFG), 32'h5240, 1'b1);
     apb_write(top_reg(TOP_PLL_BYPASS), 32'h1, 1'b1);
-    apb_expect(top_reg(TOP_PLL_CFG), 32'(PLL_CFG_RESET));
+    apb_expect(top_reg(TOP_PLL_CFG), 32'(traffic_pll_cfg()));
     apb_expect(top_reg(TOP_PLL_BYPASS), 32'h0);
     set_lenient(1'b1);
     apb_write(top_reg(TOP_CTRL), 32'h1);
@@ -2747,13 +2854,7 @@
     apb_expect(top_reg(TOP_STATUS), 32'h2, 32'h3);
     apb_write(top_reg(TOP_CTRL), 32'h0);
     wait_core_up();
-    @(posedge bus.edge_clk);
-    edge_time = $realtime;
-    @(posedge bus.edge_clk);
-    period = $realtime - edge_time;
-    if (period < 0.99 || period > 1.01) begin
-      report_error($sformatf("edge_clk period %0.3f ns with PLL_CFG 5240", period));
-    end
+    expect_pll_period(16'h5240);
     apb_expect(top_reg(TOP_IRQ_STATUS), 32'h100, 32'h1ff);
     expect_irq_pin(1'b1, "LOCK_LOST set and enabled");
     apb_write(top_reg(TOP_IRQ_STATUS), 32'h1ff);
@@ -2766,7 +2867,10 @@
     apb_expect(port_reg(1, REG_RAMP_START), 32'h10000);
     $display("core_reset: soft reset and PLL settings done, cycle %0d", bus.cycle);
 
-    // Traffic through the new setting, then rst_n keeps PLL_CFG
+    // Traffic through the new setting, then rst_n keeps PLL_CFG. The
+    // grade's setting comes back first, so the traffic runs on its clock.
+    grade_clock_up(16'h5240);
+    kept_setting = grade_pll ? grade_pll_cfg : 16'h5240;
     open_simple(1, 40, 6);
     switch_ports(8'h02);
     wait_cycles(80 * 6);
@@ -2777,7 +2881,7 @@
     resume();
     pulse_core_reset(10);
     set_checking(1'b1);
-    apb_expect(top_reg(TOP_PLL_CFG), 32'h5240);
+    apb_expect(top_reg(TOP_PLL_CFG), 32'(kept_setting));
     $display("core_reset: PLL_CFG kept through a core reset, cycle %0d", bus.cycle);
     $display("core_reset: %0d of 2 reads at the core's own release ended with apb_pslverr", early_refused);
     resets_in_shrink();
@@ -2841,15 +2945,16 @@
   // Run: core_release
   // ==================================================================
   // rst_n is released at many phases against apb_clk, which runs at
-  // 10.038 ns, so its edges move 38 ps against the core edges every cycle
-  // and seldom meet one. STATUS is read back to back throughout. Counting
-  // the apb_clk edges after the core's release edge, the third core edge
-  // after rst_n rises, as a1, a2 and so on, a read whose setup phase ends
-  // at a2 or earlier must return CORE_IN_RESET 1, and one that ends at a3
-  // or later must return 0. A release one core cycle early or late is
-  // seen where an apb_clk edge falls between the second and third, or
-  // the third and fourth, core edges. A release at which an apb_clk edge
-  // meets one of those core edges is a race, and is left out.
+  // 10.038 ns, so its edges move against the core edges every cycle, by
+  // 38 ps at 1.0 ns and 270 ps at 0.888 ns, and seldom meet one. STATUS
+  // is read back to back throughout. Counting the apb_clk edges after
+  // the core's release edge, the third core edge after rst_n rises, as
+  // a1, a2 and so on, a read whose setup phase ends at a2 or earlier
+  // must return CORE_IN_RESET 1, and one that ends at a3 or later must
+  // return 0. A release one core cycle early or late is seen where an
+  // apb_clk edge falls between the second and third, or the third and
+  // fourth, core edges. A release at which an apb_clk edge meets one of
+  // those core edges is a race, and is left out.
   localparam int RELEASE_PHASES = 64;
 
   realtime release_edges [1:4];
@@ -2963,16 +3068,27 @@
   // ==================================================================
   task test_apb_reset();
     logic [31:0] value;
+    logic [15:0] kept_setting;
     bit          ready_seen;
     bring_up();
 
     // Non-default PLL setting, written in the access right after the
-    // soft reset is set
+    // soft reset is set. The grade's setting, also not the reset value,
+    // replaces it before the release, so the traffic runs on its clock.
     apb_write(top_reg(TOP_CTRL), 32'h1);
     apb_write(top_reg(TOP_PLL_CFG), 32'h5240);
     apb_expect(top_reg(TOP_PLL_CFG), 32'h5240);
+    kept_setting = 16'h5240;
+    if (grade_pll) begin
+      apb_write(top_reg(TOP_PLL_CFG), 32'(grade_pll_cfg));
+      apb_expect(top_reg(TOP_PLL_CFG), 32'(grade_pll_cfg));
+      kept_setting = grade_pll_cfg;
+    end
     apb_write(top_reg(TOP_CTRL), 32'h0);
     wait_core_up();
+    if (grade_pll) begin
+      expect_pll_period(grade_pll_cfg);
+    end
     apb_write(top_reg(TOP_IRQ_STATUS), 32'h100);
     apb_write(top_reg(TOP_IRQ_ENABLE), 32'h100);
     apb_write(port_reg(3, REG_RAMP_INTERVAL), 32'h40);
@@ -3007,7 +3123,7 @@
     apb_expect(top_reg(TOP_ID), BLOCK_ID);
     apb_expect(top_reg(TOP_IRQ_ENABLE), 32'h0);
     apb_expect(top_reg(TOP_CTRL), 32'h0);
-    apb_expect(top_reg(TOP_PLL_CFG), 32'h5240);
+    apb_expect(top_reg(TOP_PLL_CFG), 32'(kept_setting));
     apb_expect(port_reg(3, REG_RAMP_INTERVAL), 32'h40);
     apb_expect(port_reg(3, REG_CHAN_STATUS + 12'(4 * 70)), 32'h0000_0101, 32'h0000_ff01);
     wait_cycles(80 * 4);
@@ -3039,7 +3155,7 @@
     apb_expect(top_reg(TOP_IRQ_STATUS), 32'h0, 32'h100);
     expect_irq_pin(1'b0, "LOCK_LOST cleared");
     apb_expect(port_reg(3, REG_CHAN_STATUS + 12'(4 * 60)), 32'h0);
-    apb_expect(top_reg(TOP_PLL_CFG), 32'h5240);
+    apb_expect(top_reg(TOP_PLL_CFG), 32'(kept_setting));
     $display("apb_reset: loss of lock held the core in reset, cycle %0d", bus.cycle);
 
     // Traffic again, then both resets together restore PLL_CFG
@@ -3048,7 +3164,7 @@
     wait_cycles(80 * 4);
     pulse_core_reset(10, 1'b0);
     set_checking(1'b1);
-    apb_expect(top_reg(TOP_PLL_CFG), 32'h5240);
+    apb_expect(top_reg(TOP_PLL_CFG), 32'(kept_setting));
     set_lenient(1'b1);
     bus.apb_rst_n_drive = 1'b0;
     bus.rst_n_drive     = 1'b0;
@@ -3061,6 +3177,7 @@
     apb_expect(top_reg(TOP_PLL_CFG), 32'(PLL_CFG_RESET));
     apb_expect(top_reg(TOP_PLL_BYPASS), 32'h0);
     wait_core_up();
+    grade_clock_up(PLL_CFG_RESET);
     open_simple(3, 60, 2);
     switch_ports(8'h08);
     wait_cycles(80 * 4);
@@ -3110,6 +3227,9 @@
     info = reg_info(address);
     if (info.access == REG_NONE) begin
       apb_expect_error_read(address);
+    end else if (address == top_reg(TOP_PLL_CFG)) begin
+      // The bring-up read the reset value before it wrote the grade's
+      apb_expect(address, 32'(traffic_pll_cfg()));
     end else if (info.access != REG_WO && info.known_reset) begin
       apb_expect(address, info.reset_value);
     end
@@ -3664,6 +3784,12 @@
   real     watchdog_us;
   bit      models_ready = 1'b0;
 
+  // The grade's PLL setting
+  bit          grade_pll     = 1'b0;
+  logic [15:0] grade_pll_cfg = '0;
+  real         grade_period  = 0.0;
+  string       start_error   = "";
+
   es_port_model ports [N_PORT];
 
   initial begin
@@ -3674,8 +3800,22 @@
       ref_period_ns = 6.4;
     end
     // The partition's own sign-off gives the core clock's period, which the
-    // PLL's reset setting makes from a reference 6.4 times as long.
-    if (ref_period_ns < 3.2) begin
+    // PLL's reset setting makes from a reference 6.4 times as long. With a
+    // grade's PLL setting the reference stays at 156.25 MHz, and a core
+    // period given must be the one that the setting makes from it.
+    if ($value$plusargs("pll_cfg=%h", grade_pll_cfg)) begin
+      grade_pll    = 1'b1;
+      grade_period = bus.pll_period(6.4, grade_pll_cfg);
+      if (ref_period_ns < 3.2 && (grade_period < ref_period_ns * 0.99 || grade_period > ref_period_ns * 1.01)) begin
+        start_error = $sformatf("PLL_CFG %h gives a core period of %0.3f ns from ref_clk at 6.4 ns, not %0.3f ns",
+                                grade_pll_cfg, grade_period, ref_period_ns);
+      end
+      if (ref_period_ns >= 3.2 && (ref_period_ns < 6.4 * 0.99 || ref_period_ns > 6.4 * 1.01)) begin
+        start_error = $sformatf("PLL_CFG %h is brought up from ref_clk at 6.4 ns, not %0.3f ns",
+                                grade_pll_cfg, ref_period_ns);
+      end
+      ref_period_ns = 6.4;
+    end else if (ref_period_ns < 3.2) begin
       ref_period_ns = ref_period_ns * 6.4;
     end
     // The APB reset run keeps the specified 100 MHz; the others clock
@@ -3710,7 +3850,15 @@
 
     // A netlist run may start the package variable at either value
     es_pll_control::force_unlock = 1'b0;
-    models_ready = 1'b1;
+
+    // A run that cannot start as asked ends at once, before any checking
+    if (start_error != "") begin
+      report_error(start_error);
+      $display("BENCH FAIL");
+      $finish;
+    end else begin
+      models_ready = 1'b1;
+    end
     fork
       forever #(ref_period_ns / 2.0) bus.ref_clk = ~bus.ref_clk;
       // A stretch requested during a low phase delays the next rising edge.
@@ -4014,7 +4162,13 @@
     bench.ref_period_ns = ref_period_ns;
     bench.apb_period_ns = apb_period_ns;
     bench.seed          = seed;
+    bench.grade_pll     = grade_pll;
+    bench.grade_pll_cfg = grade_pll_cfg;
     $display("run %s: ref_clk %0.3f ns, apb_clk %0.3f ns, seed %0d", test_name, ref_period_ns, apb_period_ns, seed);
+    if (grade_pll) begin
+      $display("run %s: PLL_CFG %h written after power-up and after each return to another setting, core period %0.3f ns",
+               test_name, grade_pll_cfg, grade_period);
+    end
     bench.run();
     repeat (20) @(posedge bus.edge_clk);
     if (bus.apb_moves > 0) begin
