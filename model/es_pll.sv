// ======================================================================
// es_pll.sv: behavioural model of the core clock PLL
// ======================================================================

`timescale 1ns/1ps

module es_pll (
  input  logic        ref_clk,
  input  logic        bypass,
  input  logic [15:0] cfg,
  output logic        clk_out,
  output logic        lock
);

  localparam int      LOCK_CYCLES    = 64;
  localparam realtime REF_PERIOD_NOM = 6.4;

  realtime     ref_period;
  realtime     ref_last_edge;
  logic        vco_clk;
  int          lock_count;
  logic [15:0] cfg_seen;
  logic        bypass_seen;

  logic        dividers_valid;

  // The setting's fields: feedback divider N in cfg[7:0], reference
  // divider M in cfg[11:8] and output divider P in cfg[15:12]. A setting
  // with an unknown field is not valid.
  function automatic logic setting_valid(input logic [15:0] setting);
    return (setting[7:0] != 0) && (setting[11:8] != 0) && (setting[15:12] != 0);
  endfunction

  assign dividers_valid = setting_valid(cfg);

  initial begin
    ref_period    = REF_PERIOD_NOM;
    ref_last_edge = 0.0;
    lock_count    = 0;
    cfg_seen      = '0;
    bypass_seen   = 1'b0;
  end

  // ------------------------------------------------------------------
  // Reference period
  // ------------------------------------------------------------------
  always @(posedge ref_clk) begin
    if (ref_last_edge > 0.0) begin
      ref_period <= $realtime - ref_last_edge;
    end
    ref_last_edge <= $realtime;
  end

  // ------------------------------------------------------------------
  // Output clock
  // ------------------------------------------------------------------
  function automatic int unsigned half_period_ps(input logic [15:0] setting);
    realtime half;
    half = ref_period * 1000.0 * setting[11:8] * setting[15:12] / (2.0 * setting[7:0]);
    return (half < 1.0) ? 1 : int'(half);
  endfunction

  // One delay for each half period; a half period of at least 1 ps keeps
  // the output from toggling at zero delay.
  task automatic wait_ps(input int unsigned ps);
    #(ps * 1ps);
  endtask

  // A zero divider stops the output until the setting changes. The loop
  // reads cfg itself, never a continuous assignment of it, so that a
  // change of cfg is seen whichever of the processes that it wakes runs
  // first.
  initial begin
    vco_clk = 1'b0;
    forever begin
      if (setting_valid(cfg)) begin
        wait_ps(half_period_ps(cfg));
        vco_clk = ~vco_clk;
      end else begin
        vco_clk = 1'b0;
        @(cfg);
      end
    end
  end

  assign clk_out = bypass ? ref_clk : vco_clk;

  // ------------------------------------------------------------------
  // Lock
  // ------------------------------------------------------------------
  always @(posedge ref_clk) begin
    if (cfg != cfg_seen || bypass != bypass_seen || es_pll_control::force_unlock) begin
      lock_count <= 0;
    end else if (lock_count < LOCK_CYCLES) begin
      lock_count <= lock_count + 1;
    end
    cfg_seen    <= cfg;
    bypass_seen <= bypass;
  end

  // Lock falls as soon as the setting changes
  assign lock = dividers_valid
              && (lock_count == LOCK_CYCLES)
              && (cfg == cfg_seen)
              && (bypass == bypass_seen)
              && !es_pll_control::force_unlock;

endmodule
