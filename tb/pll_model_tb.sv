// ======================================================================
// pll_model_tb.sv: the PLL's behavioural model alone, in an
// event-driven simulator
// ======================================================================
// The model must run clk_out at ref_clk x N / (M x P) as soon as cfg
// holds three non-zero dividers, whatever the order in which the
// simulator wakes the processes that a change of cfg reaches. The bench
// counts the rising edges of clk_out in the 100 ns after each change:
// from unknown (as at power-up) to 0x5120, from 0x0000 to 0x5120, and
// from 0x5120 to 0x5124. With the 6.4 ns reference, 0x5120 gives 1.0 GHz
// (100 edges, one either way for the phase) and 0x5124 1.125 GHz (112 or
// 113 edges). It prints one line for each window and ends with
// PLL MODEL PASS or PLL MODEL FAIL.

`timescale 1ns/1ps

module pll_model_tb;

  logic        ref_clk = 1'b0;
  logic        bypass  = 1'b0;
  logic [15:0] cfg     = 'x;
  logic        clk_out;
  logic        lock;
  int          edges   = 0;
  int          windows = 0;
  int          errors  = 0;

  es_pll u_pll (
    .ref_clk (ref_clk),
    .bypass  (bypass),
    .cfg     (cfg),
    .clk_out (clk_out),
    .lock    (lock)
  );

  always #3.2 ref_clk = ~ref_clk;
  always @(posedge clk_out) edges++;

  task automatic count_window(input string name, input int low, input int high);
    int start;
    start = edges;
    #100;
    windows++;
    if (edges - start < low || edges - start > high) begin
      errors++;
      $display("pll_model: FAIL %s: %0d rising edges of clk_out in 100 ns, expected %0d to %0d",
               name, edges - start, low, high);
    end else begin
      $display("pll_model: pass %s: %0d rising edges of clk_out in 100 ns", name, edges - start);
    end
  endtask

  initial begin
    #10;
    cfg = 16'h5120;
    count_window("unknown to 0x5120", 99, 101);
    cfg = 16'h0000;
    #50;
    if (clk_out !== 1'b0) begin
      errors++;
      $display("pll_model: FAIL clk_out is %b with cfg 0x0000, expected 0", clk_out);
    end
    cfg = 16'h5120;
    count_window("0x0000 to 0x5120", 99, 101);
    cfg = 16'h5124;
    count_window("0x5120 to 0x5124", 112, 113);
    if (errors == 0 && windows == 3) begin
      $display("PLL MODEL PASS");
    end else begin
      $display("PLL MODEL FAIL");
    end
    $finish;
  end

endmodule
