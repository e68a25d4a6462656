// ======================================================================
// es_slot_map.sv: standby and active slot map of one direction
// ======================================================================

module es_slot_map
  import es_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [SLOT_W-1:0] lookup_slot,
  input  logic              switch_now,
  output logic              lookup_valid,
  output logic [CHAN_W-1:0] lookup_channel,

  input  logic              write_enable,
  input  logic [SLOT_W-1:0] write_slot,
  input  logic [CHAN_W:0]   write_entry,
  input  logic [SLOT_W-1:0] read_slot,
  input  logic              read_active,
  output logic [CHAN_W:0]   read_entry
);

  localparam int ENTRY_W = CHAN_W + 1;
  localparam int GROUP   = 8;
  localparam int GROUPS  = N_SLOT / GROUP;

  logic [ENTRY_W-1:0] standby [N_SLOT];
  logic [ENTRY_W-1:0] active  [N_SLOT];
  logic [ENTRY_W-1:0] standby_d;
  logic               active_enable;

  // ------------------------------------------------------------------
  // Standby copy, one clock gate per group of entries
  // ------------------------------------------------------------------
  // A gate per group with a load enable per entry keeps the gated clocks
  // few, which the simulator needs, and still stops most of the copy.
  assign standby_d = rst_n ? write_entry : '0;

  for (genvar g = 0; g < GROUPS; g++) begin : g_standby
    logic gated_clk;

    es_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (write_enable && write_slot[SLOT_W-1:3] == (SLOT_W-3)'(g))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    for (genvar e = 0; e < GROUP; e++) begin : g_entry
      logic [ENTRY_W-1:0] entry;

      always_ff @(posedge gated_clk) begin
        if (!rst_n || write_slot == SLOT_W'(g*GROUP+e)) begin
          entry <= standby_d;
        end
      end

      assign standby[g*GROUP+e] = entry;
    end
  end

  // ------------------------------------------------------------------
  // Active copy, one clock gate per group of entries
  // ------------------------------------------------------------------
  // In reset the active copy loads the standby copy, which clears at the
  // first reset edge, so the active copy is clear from the second.
  assign active_enable = !rst_n || switch_now;

  for (genvar g = 0; g < GROUPS; g++) begin : g_active
    logic gated_clk;

    es_clock_gate u_gate (
      .clk         (clk),
      .enable      (active_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    for (genvar e = 0; e < GROUP; e++) begin : g_entry
      logic [ENTRY_W-1:0] entry;

      always_ff @(posedge gated_clk) begin
        entry <= standby[g*GROUP+e];
      end

      assign active[g*GROUP+e] = entry;
    end
  end

  // ------------------------------------------------------------------
  // Look-up
  // ------------------------------------------------------------------
  // The slot that is looked up in the cycle of a switch goes through the
  // new map, which is still the standby copy until the edge.
  logic [ENTRY_W-1:0] standby_pick;
  logic [ENTRY_W-1:0] active_pick;

  always_comb begin
    standby_pick = '0;
    active_pick  = '0;
    for (int s = 0; s < N_SLOT; s++) begin
      standby_pick |= standby[s] & {ENTRY_W{lookup_slot == SLOT_W'(s)}};
      active_pick  |= active[s]  & {ENTRY_W{lookup_slot == SLOT_W'(s)}};
    end
  end

  assign {lookup_valid, lookup_channel} = switch_now ? standby_pick : active_pick;

  // ------------------------------------------------------------------
  // Configuration read
  // ------------------------------------------------------------------
  always_comb begin
    read_entry = '0;
    for (int s = 0; s < N_SLOT; s++) begin
      read_entry |= (read_active ? active[s] : standby[s]) & {ENTRY_W{read_slot == SLOT_W'(s)}};
    end
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  reset_spans_two_edges: assert property (@(posedge clk)
    !(rst_n === 1'b1 && $past(rst_n) === 1'b0 && $past(rst_n, 2) === 1'b1));

endmodule
