// ======================================================================
// reset_x_tb.sv: control outputs known after reset from unknown state
// ======================================================================

`timescale 1ns/1ps

module reset_x_tb;

  import es_pkg::*;

  // ------------------------------------------------------------------
  // Timeline
  // ------------------------------------------------------------------
  localparam realtime REF_PERIOD   = 6.4;
  localparam realtime APB_PERIOD   = 10.0;
  localparam int      RESET_CYCLES = 32;
  localparam int      SETTLE       = 16;
  localparam int      RUN_CYCLES   = 300;
  localparam int      APB_TIMEOUT  = 40;

  // Control outputs must be known from SETTLE apb_clk cycles after the
  // resets are asserted, while they are still held, to the end
  localparam realtime CHECK_FROM   = SETTLE * APB_PERIOD;

  // ------------------------------------------------------------------
  // Pins
  // ------------------------------------------------------------------
  logic                ref_clk     = 1'b0;
  logic                apb_clk     = 1'b0;
  logic                rst_n       = 1'b0;
  logic                apb_rst_n   = 1'b0;
  logic                edge_clk;
  logic                mf_start    = 1'b0;

  logic                ing_valid   [N_PORT];
  logic [SLOT_W-1:0]   ing_slot    [N_PORT];
  logic [WORD_W-1:0]   ing_data    [N_PORT];
  logic                gnt_valid   [N_PORT];
  logic [SLOT_W-1:0]   gnt_slot    [N_PORT];
  logic                egr_valid   [N_PORT];
  logic [WORD_W-1:0]   egr_data    [N_PORT];

  logic                apb_psel    = 1'b0;
  logic                apb_penable = 1'b0;
  logic                apb_pwrite  = 1'b0;
  logic [15:0]         apb_paddr   = '0;
  logic [31:0]         apb_pwdata  = '0;
  logic [31:0]         apb_prdata;
  logic                apb_pready;
  logic                apb_pslverr;
  logic                apb_irq;

  logic                scan_en     = 1'b0;
  logic                test_mode   = 1'b0;
  logic [16:0]         scan_in     = '0;
  logic [16:0]         scan_out;

  // ------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------
  duvetyn_es dut (
    .ing0_valid  (ing_valid[0]),
    .ing0_slot   (ing_slot[0]),
    .gnt0_valid  (gnt_valid[0]),
    .gnt0_slot   (gnt_slot[0]),
    .egr0_valid  (egr_valid[0]),
    .ing0_data   (ing_data[0]),
    .egr0_data   (egr_data[0]),
    .ing4_valid  (ing_valid[4]),
    .ing4_slot   (ing_slot[4]),
    .gnt4_valid  (gnt_valid[4]),
    .gnt4_slot   (gnt_slot[4]),
    .egr4_valid  (egr_valid[4]),
    .ing4_data   (ing_data[4]),
    .egr4_data   (egr_data[4]),
    .ing1_valid  (ing_valid[1]),
    .ing1_slot   (ing_slot[1]),
    .gnt1_valid  (gnt_valid[1]),
    .gnt1_slot   (gnt_slot[1]),
    .egr1_valid  (egr_valid[1]),
    .ing1_data   (ing_data[1]),
    .egr1_data   (egr_data[1]),
    .ing5_valid  (ing_valid[5]),
    .ing5_slot   (ing_slot[5]),
    .gnt5_valid  (gnt_valid[5]),
    .gnt5_slot   (gnt_slot[5]),
    .egr5_valid  (egr_valid[5]),
    .ing5_data   (ing_data[5]),
    .egr5_data   (egr_data[5]),
    .mf_start    (mf_start),
    .edge_clk    (edge_clk),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .rst_n       (rst_n),
    .ref_clk     (ref_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .ing2_valid  (ing_valid[2]),
    .ing2_slot   (ing_slot[2]),
    .gnt2_valid  (gnt_valid[2]),
    .gnt2_slot   (gnt_slot[2]),
    .egr2_valid  (egr_valid[2]),
    .ing2_data   (ing_data[2]),
    .egr2_data   (egr_data[2]),
    .ing6_valid  (ing_valid[6]),
    .ing6_slot   (ing_slot[6]),
    .gnt6_valid  (gnt_valid[6]),
    .gnt6_slot   (gnt_slot[6]),
    .egr6_valid  (egr_valid[6]),
    .ing6_data   (ing_data[6]),
    .egr6_data   (egr_data[6]),
    .ing3_valid  (ing_valid[3]),
    .ing3_slot   (ing_slot[3]),
    .gnt3_valid  (gnt_valid[3]),
    .gnt3_slot   (gnt_slot[3]),
    .egr3_valid  (egr_valid[3]),
    .ing3_data   (ing_data[3]),
    .egr3_data   (egr_data[3]),
    .ing7_valid  (ing_valid[7]),
    .ing7_slot   (ing_slot[7]),
    .gnt7_valid  (gnt_valid[7]),
    .gnt7_slot   (gnt_slot[7]),
    .egr7_valid  (egr_valid[7]),
    .ing7_data   (ing_data[7]),
    .egr7_data   (egr_data[7])
  );

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------
  always #(REF_PERIOD / 2) ref_clk = ~ref_clk;
  always #(APB_PERIOD / 2) apb_clk = ~apb_clk;

  // ------------------------------------------------------------------
  // Calendar on the edge clock
  // ------------------------------------------------------------------
  // Every slot carries a word of unknown value and a grant, none of
  // them assigned, so the unknown data passes the whole ingress path.
  int slot_now = N_SLOT - 1;

  initial begin
    for (int p = 0; p < N_PORT; p++) begin
      ing_valid[p] = 1'b0;
      ing_slot[p]  = '0;
      ing_data[p]  = 'x;
      gnt_valid[p] = 1'b0;
      gnt_slot[p]  = '0;
    end
  end

  always @(posedge edge_clk) begin
    slot_now = (slot_now + 1) % N_SLOT;
    #0.1;
    mf_start <= (slot_now == 0);
    for (int p = 0; p < N_PORT; p++) begin
      ing_valid[p] <= 1'b1;
      ing_slot[p]  <= slot_now[SLOT_W-1:0];
      ing_data[p]  <= 'x;
      gnt_valid[p] <= 1'b1;
      gnt_slot[p]  <= slot_now[SLOT_W-1:0];
    end
  end

  // ------------------------------------------------------------------
  // Checks of the outputs
  // ------------------------------------------------------------------
  int      errors     = 0;
  int      samples    = 0;
  realtime data_known = -1.0;

  function automatic string unknown_controls();
    string found;
    found = "";
    for (int p = 0; p < N_PORT; p++) begin
      if ($isunknown(egr_valid[p])) found = {found, $sformatf(" egr%0d_valid", p)};
    end
    if ($isunknown(apb_pready))  found = {found, " apb_pready"};
    if ($isunknown(apb_pslverr)) found = {found, " apb_pslverr"};
    if ($isunknown(apb_irq))     found = {found, " apb_irq"};
    if ($isunknown(edge_clk))    found = {found, " edge_clk"};
    for (int i = 0; i < 17; i++) begin
      if ($isunknown(scan_out[i])) found = {found, $sformatf(" scan_out[%0d]", i)};
    end
    return found;
  endfunction

  function automatic bit data_unknown();
    bit found;
    found = $isunknown(apb_prdata);
    for (int p = 0; p < N_PORT; p++) begin
      found |= $isunknown(egr_data[p]);
    end
    return found;
  endfunction

  // Sampled between the edges of each clock
  task automatic sample(string clock);
    string found;
    if ($realtime < CHECK_FROM) return;
    samples++;
    found = unknown_controls();
    if (found != "") begin
      errors++;
      if (errors <= 10) $display("reset_x_tb: %0t at %s: unknown%s", $realtime, clock, found);
    end
    if (data_known < 0.0 && !data_unknown()) data_known = $realtime;
  endtask

  always @(negedge apb_clk) sample("apb_clk");
  always @(negedge ref_clk) sample("ref_clk");
  always @(negedge edge_clk) sample("edge_clk");

  // ------------------------------------------------------------------
  // APB reads after the release
  // ------------------------------------------------------------------
  task automatic apb_read(input logic [15:0] address);
    int waited;
    @(posedge apb_clk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = address;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    if (apb_pready !== 1'b1) begin
      errors++;
      $display("reset_x_tb: read of 0x%04h got no ready in %0d cycles", address, APB_TIMEOUT);
    end else begin
      $display("reset_x_tb: read of 0x%04h: data %h, error %b, after %0d cycles", address, apb_prdata, apb_pslverr, waited);
    end
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------
  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (RESET_CYCLES) @(posedge apb_clk);
    #1;
    rst_n     = 1'b1;
    apb_rst_n = 1'b1;
    $display("reset_x_tb: resets released at %0t", $realtime);

    // The PLL locks 64 reference cycles after its setting settles
    repeat (120) @(posedge apb_clk);
    apb_read(16'h0000 | TOP_ID);
    apb_read(16'h0000 | TOP_STATUS);
    apb_read(16'h0000 | TOP_MAP_ARM);
    apb_read(16'h1000 | REG_RESIZE_STATUS);
    apb_read(16'h8000 | REG_CHAN_STATUS);
    repeat (RUN_CYCLES - 120) @(posedge apb_clk);

    $display("reset_x_tb: %0d samples from %0t, %0d with an unknown control output", samples, CHECK_FROM, errors);
    if (data_known < 0.0) begin
      $display("reset_x_tb: data outputs still hold unknown bits at the end");
    end else begin
      $display("reset_x_tb: data outputs known from %0t", data_known);
    end
    if (errors == 0 && samples > 0) begin
      $display("reset_x_tb: pass");
    end else begin
      $error("reset_x_tb: fail");
    end
    $finish;
  end

endmodule
