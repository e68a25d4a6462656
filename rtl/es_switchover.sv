// ======================================================================
// es_switchover.sv: frame-aligned raise and release of map arms
// ======================================================================

module es_switchover
  import es_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              mf_start,
  input  logic [N_PORT-1:0] map_ready,
  input  logic [N_PORT-1:0] arm_pending,

  output logic [N_PORT-1:0] map_arm,
  output logic              raise,
  output logic              release_arms
);

  // The arms fall in the fourth cycle after mf_start is in the register
  localparam int RELEASE_CYCLES = 4;

  logic              mf_start_q;
  logic [N_PORT-1:0] ready_q;
  logic              raised;
  logic              all_ready;
  logic              counting;
  logic [1:0]        release_count;

  // ------------------------------------------------------------------
  // Edge registers
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mf_start_q <= 1'b0;
      ready_q    <= '0;
    end else begin
      mf_start_q <= mf_start;
      ready_q    <= map_ready;
    end
  end

  // ------------------------------------------------------------------
  // Raise
  // ------------------------------------------------------------------
  // Every armed port is raised in one cycle, and never in a cycle in
  // which mf_start is in the register, so the multiframe start that
  // switches the ports is the first one after the raise.
  assign raised    = |map_arm;
  assign all_ready = (ready_q & arm_pending) == arm_pending;
  assign raise     = ~raised & (|arm_pending) & all_ready & ~mf_start_q;

  // ------------------------------------------------------------------
  // Release
  // ------------------------------------------------------------------
  assign release_arms = counting & (release_count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_arm       <= '0;
      counting      <= 1'b0;
      release_count <= '0;
    end else if (raise) begin
      map_arm <= arm_pending;
    end else if (release_arms) begin
      map_arm  <= '0;
      counting <= 1'b0;
    end else if (counting) begin
      release_count <= release_count - 2'd1;
    end else if (raised && mf_start_q) begin
      counting      <= 1'b1;
      release_count <= 2'(RELEASE_CYCLES - 2);
    end
  end

endmodule
