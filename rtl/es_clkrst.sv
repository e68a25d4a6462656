// ======================================================================
// es_clkrst.sv: reset synchronizers and PLL bypass select
// ======================================================================

module es_clkrst (
  input  logic core_clk,
  input  logic apb_clk,
  input  logic rst_n,
  input  logic apb_rst_n,
  input  logic test_mode,

  input  logic pll_lock,
  input  logic soft_reset,
  input  logic bypass_select,
  output logic pll_bypass,

  output logic core_rst_n,
  output logic apb_sync_rst_n,
  output logic joint_reset
);

  logic core_raw_rst_n;
  logic core_sync_rst_n;
  logic core_release;
  logic pin_sync_rst_n;

  // ------------------------------------------------------------------
  // Core domain
  // ------------------------------------------------------------------
  assign pll_bypass     = bypass_select | test_mode;
  assign core_raw_rst_n = rst_n & ~soft_reset & (pll_lock | pll_bypass);

  es_reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_in_n  (core_raw_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_sync_rst_n)
  );

  // A third stage drives the core reset tree and makes the release three
  // cycles long. The gate still passes an assertion at once.
  always_ff @(posedge core_clk) begin
    core_release <= core_sync_rst_n;
  end

  assign core_rst_n = (core_release | test_mode) & core_sync_rst_n;

  // ------------------------------------------------------------------
  // APB domain
  // ------------------------------------------------------------------
  es_reset_sync u_apb_sync (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_sync_rst_n)
  );

  // rst_n is also seen from apb_clk, so that PLL_CFG and PLL_BYPASS reset
  // only while both domains are held.
  es_reset_sync u_pin_sync (
    .clk       (apb_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (pin_sync_rst_n)
  );

  assign joint_reset = ~apb_sync_rst_n & ~pin_sync_rst_n;

endmodule
