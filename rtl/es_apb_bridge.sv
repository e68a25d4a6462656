// ======================================================================
// es_apb_bridge.sv: APB to core-clock configuration bridge
// ======================================================================

module es_apb_bridge
  import es_pkg::*;
(
  // APB side
  input  logic              apb_clk,
  input  logic              apb_rst_n,
  input  logic              joint_reset,
  input  logic [15:2]       apb_paddr,
  input  logic              apb_pwrite,
  input  logic [31:0]       apb_pwdata,
  input  logic              start,
  input  logic              core_in_reset,
  output logic              done,
  output logic              err,
  output logic [31:0]       rdata,

  // Core side
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              scan_en,
  output logic [N_PORT-1:0] cfg_req,
  output logic              cfg_write,
  output logic [9:0]        cfg_addr,
  output logic [31:0]       cfg_wdata,
  input  logic [N_PORT-1:0] cfg_ack,
  input  logic [N_PORT-1:0] cfg_err,
  input  logic [31:0]       cfg_rdata [N_PORT],
  output logic              reg_req,
  input  logic              reg_ack,
  input  logic              reg_err,
  input  logic [31:0]       reg_rdata
);

  localparam int ACCESS_LIMIT = 16;

  // APB side
  logic              req_toggle;
  logic              ack_sync;
  logic              pending;
  logic              launched;
  logic [3:0]        wait_count;
  logic              link_idle;
  logic              answer;
  logic              abort;
  logic              launch;
  logic [3:0]        held_window;
  logic [9:0]        held_addr;
  logic              held_write;
  logic [31:0]       held_wdata;

  // Core side
  logic              req_sync;
  logic              req_seen;
  logic              ack_toggle;
  logic              busy;
  logic              take;
  logic              answered;
  logic              answer_err;
  logic [31:0]       answer_rdata;
  logic              resp_err;
  logic [31:0]       resp_rdata;
  logic              request_clk;
  logic              response_clk;

  // ==================================================================
  // APB side
  // ==================================================================

  // ------------------------------------------------------------------
  // Handshake state
  // ------------------------------------------------------------------
  // A request is a change of req_toggle, answered when ack_toggle has
  // followed it. A new request waits until the link is idle, so that a
  // late answer to an abandoned request is never taken for the next one.
  es_sync u_ack_sync (
    .clk (apb_clk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  // The count starts in the first access cycle and pready follows done
  // by one cycle, so the abort at ACCESS_LIMIT - 2 ends the access in
  // its sixteenth cycle.
  assign link_idle = (ack_sync == req_toggle);
  assign answer    = launched & link_idle;
  assign abort     = pending & ~answer & (core_in_reset | (wait_count == 4'(ACCESS_LIMIT - 2)));
  assign launch    = pending & ~launched & link_idle & ~abort;

  assign done  = answer | abort;
  assign err   = abort | resp_err;
  assign rdata = resp_rdata;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      pending    <= 1'b0;
      launched   <= 1'b0;
      wait_count <= '0;
    end else if (start) begin
      pending    <= 1'b1;
      launched   <= 1'b0;
      wait_count <= '0;
    end else if (done) begin
      pending    <= 1'b0;
      launched   <= 1'b0;
    end else if (pending) begin
      wait_count <= wait_count + 4'd1;
      if (launch) begin
        launched <= 1'b1;
      end
    end
  end

  // The toggle survives a reset of the APB domain alone, because the core
  // side would take its return to zero for a new request.
  always_ff @(posedge apb_clk) begin
    if (joint_reset) begin
      req_toggle <= 1'b0;
    end else if (launch) begin
      req_toggle <= ~req_toggle;
    end
  end

  // ------------------------------------------------------------------
  // Request held across the crossing
  // ------------------------------------------------------------------
  always_ff @(posedge apb_clk) begin
    if (launch) begin
      held_window <= apb_paddr[15:12];
      held_addr   <= apb_paddr[11:2];
      held_write  <= apb_pwrite;
      held_wdata  <= apb_pwdata;
    end
  end

  // ==================================================================
  // Core side
  // ==================================================================

  // ------------------------------------------------------------------
  // Request take and answer
  // ------------------------------------------------------------------
  // In reset the side follows the request toggle and answers it with an
  // error, so that nothing issued before or during the reset is taken
  // after it.
  es_sync u_req_sync (
    .clk (core_clk),
    .d   (req_toggle),
    .q   (req_sync)
  );

  assign take = ~busy & (req_sync != req_seen);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_seen   <= req_sync;
      ack_toggle <= req_sync;
      resp_err   <= 1'b1;
      busy       <= 1'b0;
      reg_req    <= 1'b0;
      cfg_req    <= '0;
    end else begin
      reg_req <= take && (held_window == 4'd0);
      for (int p = 0; p < N_PORT; p++) begin
        cfg_req[p] <= take && (held_window == 4'(p + 1));
      end
      if (take) begin
        req_seen <= req_sync;
        busy     <= 1'b1;
      end else if (busy && answered) begin
        busy       <= 1'b0;
        ack_toggle <= req_seen;
        resp_err   <= answer_err;
      end
    end
  end

  // ------------------------------------------------------------------
  // Request bank
  // ------------------------------------------------------------------
  es_clock_gate u_request_gate (
    .clk         (core_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    cfg_write <= held_write;
    cfg_addr  <= held_addr;
    cfg_wdata <= held_wdata;
  end

  // ------------------------------------------------------------------
  // Answer select
  // ------------------------------------------------------------------
  // Only the addressed target acknowledges, so the answers are merged
  // under their acknowledges.
  always_comb begin
    answered     = reg_ack;
    answer_err   = reg_ack & reg_err;
    answer_rdata = reg_rdata & {32{reg_ack}};
    for (int p = 0; p < N_PORT; p++) begin
      answered     = answered | cfg_ack[p];
      answer_err   = answer_err | (cfg_ack[p] & cfg_err[p]);
      answer_rdata = answer_rdata | (cfg_rdata[p] & {32{cfg_ack[p]}});
    end
  end

  es_clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (busy & answered),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    resp_rdata <= answer_rdata;
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  // A partition answers two to eight cycles after its request
  for (genvar p = 0; p < N_PORT; p++) begin : g_cfg_check
    cfg_answer_in_window: assert property (
      @(posedge core_clk) disable iff (!core_rst_n)
      cfg_ack[p] |-> $past(cfg_req[p], 2) || $past(cfg_req[p], 3) || $past(cfg_req[p], 4)
                  || $past(cfg_req[p], 5) || $past(cfg_req[p], 6) || $past(cfg_req[p], 7)
                  || $past(cfg_req[p], 8)
    );
  end

  // An access holds the core side for at most nine cycles
  access_not_stuck: assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    !(busy && $past(busy, 1) && $past(busy, 2) && $past(busy, 3) && $past(busy, 4)
           && $past(busy, 5) && $past(busy, 6) && $past(busy, 7) && $past(busy, 8) && $past(busy, 9))
  );

  answer_only_when_busy: assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    answered |-> busy
  );

endmodule
