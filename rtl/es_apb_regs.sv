// ======================================================================
// es_apb_regs.sv: APB slave and its apb_clk registers
// ======================================================================

module es_apb_regs
  import es_pkg::*;
(
  input  logic              apb_clk,
  input  logic              apb_rst_n,
  input  logic              joint_reset,

  // APB slave
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [15:2]       apb_paddr,
  input  logic [15:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,
  output logic              apb_irq,

  // Clock and reset unit
  input  logic              pll_lock,
  input  logic              pll_bypass,
  input  logic              core_rst_n,
  output logic              soft_reset,
  output logic [15:0]       pll_cfg,
  output logic              bypass_select,
  output logic              core_in_reset,

  // Port interrupts, core domain
  input  logic [N_PORT-1:0] port_irq,

  // Bridge
  output logic              bridge_start,
  input  logic              bridge_done,
  input  logic              bridge_err,
  input  logic [31:0]       bridge_rdata
);

  localparam int IRQ_W = N_PORT + 1;

  logic              lock_sync;
  logic              core_run_sync;
  logic [N_PORT-1:0] port_irq_sync;

  logic [3:0]        window;
  logic [7:0]        offset;
  logic              setup;
  logic              complete;
  logic              local_hit;
  logic              core_hit;
  logic              immediate;
  logic              immediate_err;
  logic              write_strobe;

  logic              sel_id;
  logic              sel_ctrl;
  logic              sel_pll_cfg;
  logic              sel_bypass;
  logic              sel_status;
  logic              sel_irq_status;
  logic              sel_irq_enable;
  logic              sel_any;
  logic              local_err;
  logic [31:0]       local_rdata;

  logic              ready_q;
  logic              slverr_q;
  logic [31:0]       rdata_q;

  logic              lock_prev;
  logic              lock_fall;
  logic              lock_lost;
  logic [IRQ_W-1:0]  irq_status;
  logic [IRQ_W-1:0]  irq_enable;

  // ------------------------------------------------------------------
  // Status synchronizers
  // ------------------------------------------------------------------
  es_sync u_lock_sync (
    .clk (apb_clk),
    .d   (pll_lock),
    .q   (lock_sync)
  );

  es_sync u_core_sync (
    .clk (apb_clk),
    .d   (core_rst_n),
    .q   (core_run_sync)
  );

  for (genvar p = 0; p < N_PORT; p++) begin : g_irq_sync
    es_sync u_irq_sync (
      .clk (apb_clk),
      .d   (port_irq[p]),
      .q   (port_irq_sync[p])
    );
  end

  // The soft reset bit asserts the core reset at once, so it counts
  // before the synchronized status has caught up.
  assign core_in_reset = soft_reset | ~core_run_sync;

  // ------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------
  assign window    = apb_paddr[15:12];
  assign offset    = {apb_paddr[7:2], 2'b00};
  assign setup     = apb_psel & ~apb_penable;
  assign complete  = apb_psel & apb_penable & ready_q;

  assign local_hit = (window == 4'd0) && (apb_paddr[11:8] == 4'd0);
  assign core_hit  = ((window == 4'd0) && !local_hit) || ((window >= 4'd1) && (window <= 4'(N_PORT)));

  assign sel_id         = local_hit && (offset == TOP_ID[7:0]);
  assign sel_ctrl       = local_hit && (offset == TOP_CTRL[7:0]);
  assign sel_pll_cfg    = local_hit && (offset == TOP_PLL_CFG[7:0]);
  assign sel_bypass     = local_hit && (offset == TOP_PLL_BYPASS[7:0]);
  assign sel_status     = local_hit && (offset == TOP_STATUS[7:0]);
  assign sel_irq_status = local_hit && (offset == TOP_IRQ_STATUS[7:0]);
  assign sel_irq_enable = local_hit && (offset == TOP_IRQ_ENABLE[7:0]);
  assign sel_any        = sel_id | sel_ctrl | sel_pll_cfg | sel_bypass | sel_status | sel_irq_status | sel_irq_enable;

  // Refused top accesses
  assign local_err = local_hit & (~sel_any
                                  | (apb_pwrite & (sel_id | sel_status))
                                  | (apb_pwrite & (sel_pll_cfg | sel_bypass) & ~core_in_reset));

  // ------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------
  assign irq_status = {lock_lost, port_irq_sync};

  always_comb begin
    local_rdata = '0;
    if (sel_id) begin
      local_rdata = BLOCK_ID;
    end
    if (sel_ctrl) begin
      local_rdata[0] = soft_reset;
    end
    if (sel_pll_cfg) begin
      local_rdata[15:0] = pll_cfg;
    end
    if (sel_bypass) begin
      local_rdata[0] = bypass_select;
    end
    if (sel_status) begin
      local_rdata[1:0] = {core_in_reset, lock_sync};
    end
    if (sel_irq_status) begin
      local_rdata[IRQ_W-1:0] = irq_status;
    end
    if (sel_irq_enable) begin
      local_rdata[IRQ_W-1:0] = irq_enable;
    end
  end

  // ------------------------------------------------------------------
  // Transfer control
  // ------------------------------------------------------------------
  // Top registers, unmapped windows and core accesses during a core
  // reset answer in the first access cycle. The rest wait for the bridge.
  assign immediate     = setup & (~core_hit | core_in_reset);
  assign immediate_err = ~local_hit | local_err;
  assign bridge_start  = setup & core_hit & ~core_in_reset;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      ready_q  <= 1'b0;
      slverr_q <= 1'b0;
    end else if (complete) begin
      ready_q  <= 1'b0;
      slverr_q <= 1'b0;
    end else if (immediate) begin
      ready_q  <= 1'b1;
      slverr_q <= immediate_err;
    end else if (bridge_done) begin
      ready_q  <= 1'b1;
      slverr_q <= bridge_err;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (immediate) begin
      rdata_q <= (immediate_err || apb_pwrite) ? '0 : local_rdata;
    end else if (bridge_done) begin
      rdata_q <= (bridge_err || apb_pwrite) ? '0 : bridge_rdata;
    end
  end

  // The ready is also cut by the synchronized reset itself, so that it
  // falls as soon as apb_rst_n is asserted.
  assign apb_pready  = ready_q & apb_rst_n;
  assign apb_pslverr = slverr_q;
  assign apb_prdata  = rdata_q;

  assign write_strobe = complete & apb_pwrite & local_hit & ~slverr_q;

  // ------------------------------------------------------------------
  // Control and interrupt registers
  // ------------------------------------------------------------------
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      soft_reset <= 1'b0;
      irq_enable <= '0;
    end else begin
      if (write_strobe && sel_ctrl) begin
        soft_reset <= apb_pwdata[0];
      end
      if (write_strobe && sel_irq_enable) begin
        irq_enable <= apb_pwdata[IRQ_W-1:0];
      end
    end
  end

  assign lock_fall = lock_prev & ~lock_sync & ~pll_bypass;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      lock_prev <= 1'b0;
      lock_lost <= 1'b0;
    end else begin
      lock_prev <= lock_sync;
      if (lock_fall) begin
        lock_lost <= 1'b1;
      end else if (write_strobe && sel_irq_status && apb_pwdata[N_PORT]) begin
        lock_lost <= 1'b0;
      end
    end
  end

  assign apb_irq = |(irq_status & irq_enable);

  // ------------------------------------------------------------------
  // PLL setting
  // ------------------------------------------------------------------
  // Kept through a reset of either domain alone, so that the core clock
  // never changes under a running core.
  always_ff @(posedge apb_clk) begin
    if (joint_reset) begin
      pll_cfg       <= PLL_CFG_RESET;
      bypass_select <= 1'b0;
    end else begin
      if (write_strobe && sel_pll_cfg) begin
        pll_cfg <= apb_pwdata;
      end
      if (write_strobe && sel_bypass) begin
        bypass_select <= apb_pwdata[0];
      end
    end
  end

endmodule
