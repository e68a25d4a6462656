// ======================================================================
// es_free_list.sv: free-segment list of one port
// ======================================================================

module es_free_list
  import es_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             seg_req,
  output logic             seg_empty,
  output logic             seg_gnt,
  output logic [SEG_W-1:0] seg_gnt_id,
  input  logic             seg_ret,
  input  logic [SEG_W-1:0] seg_ret_id,

  output logic [7:0]       free_count
);

  localparam int GROUP   = 8;
  localparam int N_GROUP = N_SEG / GROUP;
  localparam int GROUP_W = $clog2(GROUP);

  logic                 req_q;
  logic                 ret_q;
  logic [SEG_W-1:0]     ret_id_q;
  logic                 wait_drop;
  logic                 grant;

  logic [N_SEG-1:0]     free_map;
  logic [N_SEG-1:0]     free_map_next;
  logic                 map_clk;

  logic [SEG_W-1:0]     start;
  logic [N_SEG-1:0]     ahead_map;
  logic [SEG_W-1:0]     chosen;
  logic [SEG_W-1:0]     chosen_q;
  logic                 any_free_q;

  // ------------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      ret_q <= 1'b0;
    end else begin
      req_q <= seg_req;
      ret_q <= seg_ret;
    end
  end

  always_ff @(posedge clk) begin
    ret_id_q <= seg_ret_id;
  end

  // ------------------------------------------------------------------
  // Next free segment in rotating order
  // ------------------------------------------------------------------
  // The search starts after the last segment granted and wraps, so the
  // whole pool serves in turn. Granting the lowest free segment instead
  // would leave every segment above the 81st, and the fourth memory
  // pair, unused for ever.
  function automatic logic [SEG_W-1:0] first_set(input logic [N_SEG-1:0] map);
    logic [N_GROUP-1:0] group_set;
    logic [GROUP_W-1:0] group_first [N_GROUP];
    first_set = '0;
    for (int g = 0; g < N_GROUP; g++) begin
      group_set[g]   = |map[g*GROUP +: GROUP];
      group_first[g] = '0;
      for (int b = GROUP - 1; b >= 0; b--) begin
        if (map[g*GROUP + b]) begin
          group_first[g] = GROUP_W'(b);
        end
      end
    end
    for (int g = N_GROUP - 1; g >= 0; g--) begin
      if (group_set[g]) begin
        first_set = {(SEG_W-GROUP_W)'(g), group_first[g]};
      end
    end
  endfunction

  always_comb begin
    for (int s = 0; s < N_SEG; s++) begin
      ahead_map[s] = free_map[s] && SEG_W'(s) >= start;
    end
    chosen = |ahead_map ? first_set(ahead_map) : first_set(free_map);
  end

  always_ff @(posedge clk) begin
    chosen_q   <= chosen;
    any_free_q <= |free_map;
  end

  assign seg_empty = ~any_free_q;

  // ------------------------------------------------------------------
  // Grant
  // ------------------------------------------------------------------
  // The list grants once for each request. After a grant it waits to see
  // seg_req low before it takes the next one.
  assign grant = req_q & ~wait_drop & any_free_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_gnt   <= 1'b0;
      wait_drop <= 1'b0;
    end else begin
      seg_gnt <= grant;
      if (grant) begin
        wait_drop <= 1'b1;
      end else if (!req_q) begin
        wait_drop <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      seg_gnt_id <= chosen_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= '0;
    end else if (grant) begin
      start <= chosen_q + 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Free map
  // ------------------------------------------------------------------
  always_comb begin
    free_map_next = free_map;
    if (grant) begin
      free_map_next[chosen_q] = 1'b0;
    end
    if (ret_q) begin
      free_map_next[ret_id_q] = 1'b1;
    end
  end

  es_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (grant | ret_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      free_map <= free_map_next;
    end
  end

  // ------------------------------------------------------------------
  // Free count
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 8'(N_SEG);
    end else if (grant != ret_q) begin
      free_count <= grant ? free_count - 8'd1 : free_count + 8'd1;
    end
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  return_not_free: assert property (
    @(posedge clk) disable iff (!rst_n)
    ret_q |-> !free_map[ret_id_q]
  );

  grant_is_free: assert property (
    @(posedge clk) disable iff (!rst_n)
    grant |-> free_map[chosen_q]
  );

endmodule
