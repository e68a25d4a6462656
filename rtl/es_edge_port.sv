// ======================================================================
// es_edge_port.sv: edge retiming registers of one port
// ======================================================================

module es_edge_port
  import es_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Switch-core pins
  input  logic              ing_valid,
  input  logic [SLOT_W-1:0] ing_slot,
  input  logic [WORD_W-1:0] ing_data,
  input  logic              gnt_valid,
  input  logic [SLOT_W-1:0] gnt_slot,
  input  logic              mf_start,
  output logic              egr_valid,
  output logic [WORD_W-1:0] egr_data,

  // Partition side
  output logic              w0_valid,
  output logic [SLOT_W-1:0] w0_slot,
  output logic [WORD_W-1:0] w0_data,
  output logic              w0_mf_start,
  output logic              g0_valid,
  output logic [SLOT_W-1:0] g0_slot,
  input  logic              g5_valid,
  input  logic [WORD_W-1:0] g5_data
);

  logic g5_keep;

  // ------------------------------------------------------------------
  // W0 and G0 capture
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w0_valid    <= 1'b0;
      w0_mf_start <= 1'b0;
      g0_valid    <= 1'b0;
    end else begin
      w0_valid    <= ing_valid;
      w0_mf_start <= mf_start;
      g0_valid    <= gnt_valid;
    end
  end

  always_ff @(posedge clk) begin
    w0_slot <= ing_slot;
    w0_data <= ing_data;
    g0_slot <= gnt_slot;
  end

  // ------------------------------------------------------------------
  // G6 egress drive
  // ------------------------------------------------------------------
  // The data is forced to zero with the valid, which also clears the
  // pins while the partition behind them is in reset.
  assign g5_keep = g5_valid & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_valid <= 1'b0;
    end else begin
      egr_valid <= g5_valid;
    end
  end

  always_ff @(posedge clk) begin
    egr_data <= g5_data & {WORD_W{g5_keep}};
  end

endmodule
