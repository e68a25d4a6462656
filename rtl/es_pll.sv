// ======================================================================
// es_pll.sv: core clock PLL, black box
// ======================================================================

module es_pll (
  input  logic        ref_clk,
  input  logic        bypass,
  input  logic [15:0] cfg,
  output logic        clk_out,
  output logic        lock
);

endmodule
