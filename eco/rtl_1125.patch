--- a/rtl/es_free_list.sv
+++ b/rtl/es_free_list.sv
@@ -34,7 +34,7 @@
   logic                 map_clk;
 
   logic [SEG_W-1:0]     start;
-  logic [N_SEG-1:0]     ahead_map;
+  logic [SEG_W-1:0]     start_next;
   logic [SEG_W-1:0]     chosen;
   logic [SEG_W-1:0]     chosen_q;
   logic                 any_free_q;
@@ -59,35 +59,100 @@
   // ------------------------------------------------------------------
   // Next free segment in rotating order
   // ------------------------------------------------------------------
-  // The search starts after the last segment granted and wraps, so the
-  // whole pool serves in turn. Granting the lowest free segment instead
-  // would leave every segment above the 81st, and the fourth memory
-  // pair, unused for ever.
-  function automatic logic [SEG_W-1:0] first_set(input logic [N_SEG-1:0] map);
-    logic [N_GROUP-1:0] group_set;
-    logic [GROUP_W-1:0] group_first [N_GROUP];
-    first_set = '0;
-    for (int g = 0; g < N_GROUP; g++) begin
-      group_set[g]   = |map[g*GROUP +: GROUP];
-      group_first[g] = '0;
-      for (int b = GROUP - 1; b >= 0; b--) begin
-        if (map[g*GROUP + b]) begin
-          group_first[g] = GROUP_W'(b);
-        end
+  // The search starts at the segment after the last one granted and
+  // wraps, so the whole pool serves in turn. Granting the lowest free
+  // segment instead would leave every segment above the 81st, and the
+  // fourth memory pair, unused for ever.
+  //
+  // At 1.125 GHz the search over 128 segments does not fit one cycle, so
+  // its first half is done a cycle ahead: whenever the free map or the
+  // start change, registers beside them take each group of eight
+  // segments' summary (any free, first free), the groups after the
+  // start's group, and the first free segment at or after the start in
+  // its own group, all formed from the map's and the start's next
+  // values. The choice then reads only these registers, and gives the
+  // same segment in every cycle as the search over the map itself.
+  localparam int GROUP_SEL_W = SEG_W - GROUP_W;
+
+  function automatic logic [GROUP_W-1:0] first_in_group(input logic [GROUP-1:0] bits);
+    first_in_group = '0;
+    for (int b = GROUP - 1; b >= 0; b--) begin
+      if (bits[b]) begin
+        first_in_group = GROUP_W'(b);
       end
     end
+  endfunction
+
+  function automatic logic [GROUP_SEL_W-1:0] first_group(input logic [N_GROUP-1:0] groups);
+    first_group = '0;
     for (int g = N_GROUP - 1; g >= 0; g--) begin
-      if (group_set[g]) begin
-        first_set = {(SEG_W-GROUP_W)'(g), group_first[g]};
+      if (groups[g]) begin
+        first_group = GROUP_SEL_W'(g);
       end
     end
   endfunction
 
+  logic [N_SEG-1:0]                  summary_map;
+  logic [SEG_W-1:0]                  summary_start;
+  logic [GROUP-1:0]                  summary_start_bits;
+  logic [N_GROUP-1:0]                group_any_d;
+  logic [N_GROUP-1:0][GROUP_W-1:0]   group_first_d;
+  logic [N_GROUP-1:0]                group_after_d;
+
+  logic [N_GROUP-1:0]                group_any;
+  logic [N_GROUP-1:0][GROUP_W-1:0]   group_first;
+  logic [N_GROUP-1:0]                group_after;
+  logic                              start_any;
+  logic [GROUP_W-1:0]                start_first;
+
+  logic [N_GROUP-1:0]                ahead_groups;
+  logic [GROUP_SEL_W-1:0]            ahead_group;
+  logic [GROUP_SEL_W-1:0]            wrap_group;
+
+  assign start_next    = grant ? chosen_q + 1'b1 : start;
+  assign summary_map   = free_map_next;
+  assign summary_start = start_next;
+
+  always_comb begin
+    for (int g = 0; g < N_GROUP; g++) begin
+      group_any_d[g]   = |summary_map[g*GROUP +: GROUP];
+      group_first_d[g] = first_in_group(summary_map[g*GROUP +: GROUP]);
+      group_after_d[g] = GROUP_SEL_W'(g) > summary_start[SEG_W-1:GROUP_W];
+    end
+    summary_start_bits = summary_map[summary_start[SEG_W-1:GROUP_W]*GROUP +: GROUP]
+                       & (GROUP'('1) << summary_start[GROUP_W-1:0]);
+  end
+
+  // The summaries change only with the map, whose clock gate also opens
+  // for every grant, the only change of the start. Reset gives those of
+  // a full map searched from segment 0.
+  always_ff @(posedge map_clk) begin
+    if (!rst_n) begin
+      group_any   <= '1;
+      group_first <= '0;
+      group_after <= ~N_GROUP'(1);
+      start_any   <= 1'b1;
+      start_first <= '0;
+    end else begin
+      group_any   <= group_any_d;
+      group_first <= group_first_d;
+      group_after <= group_after_d;
+      start_any   <= |summary_start_bits;
+      start_first <= first_in_group(summary_start_bits);
+    end
+  end
+
   always_comb begin
-    for (int s = 0; s < N_SEG; s++) begin
-      ahead_map[s] = free_map[s] && SEG_W'(s) >= start;
+    ahead_groups = group_any & group_after;
+    ahead_group  = first_group(ahead_groups);
+    wrap_group   = first_group(group_any);
+    if (start_any) begin
+      chosen = {start[SEG_W-1:GROUP_W], start_first};
+    end else if (|ahead_groups) begin
+      chosen = {ahead_group, group_first[ahead_group]};
+    end else begin
+      chosen = {wrap_group, group_first[wrap_group]};
     end
-    chosen = |ahead_map ? first_set(ahead_map) : first_set(free_map);
   end
 
   always_ff @(posedge clk) begin
@@ -179,6 +244,36 @@
     ret_q |-> !free_map[ret_id_q]
   );
 
+  // The summaries are those of the map and the start in every cycle
+  // out of reset
+  function automatic logic summaries_hold(
+    input logic [N_SEG-1:0]                map,
+    input logic [SEG_W-1:0]                from,
+    input logic [N_GROUP-1:0]              any,
+    input logic [N_GROUP-1:0][GROUP_W-1:0] first,
+    input logic [N_GROUP-1:0]              after,
+    input logic                            from_any,
+    input logic [GROUP_W-1:0]              from_first
+  );
+    logic [GROUP-1:0] bits;
+    summaries_hold = 1'b1;
+    for (int g = 0; g < N_GROUP; g++) begin
+      if (any[g] != |map[g*GROUP +: GROUP] || first[g] != first_in_group(map[g*GROUP +: GROUP])
+          || after[g] != (GROUP_SEL_W'(g) > from[SEG_W-1:GROUP_W])) begin
+        summaries_hold = 1'b0;
+      end
+    end
+    bits = map[from[SEG_W-1:GROUP_W]*GROUP +: GROUP] & (GROUP'('1) << from[GROUP_W-1:0]);
+    if (from_any != |bits || from_first != first_in_group(bits)) begin
+      summaries_hold = 1'b0;
+    end
+  endfunction
+
+  summaries_match: assert property (
+    @(posedge clk) disable iff (!rst_n)
+    summaries_hold(free_map, start, group_any, group_first, group_after, start_any, start_first)
+  );
+
   grant_is_free: assert property (
     @(posedge clk) disable iff (!rst_n)
     grant |-> free_map[chosen_q]
