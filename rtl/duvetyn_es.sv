// ======================================================================
// duvetyn_es.sv: elastic store top level with eight partitions
// ======================================================================

module duvetyn_es
  import es_pkg::*;
(
  // Port 0
  input  logic              ing0_valid,
  input  logic [SLOT_W-1:0] ing0_slot,
  input  logic              gnt0_valid,
  input  logic [SLOT_W-1:0] gnt0_slot,
  output logic              egr0_valid,
  input  logic [WORD_W-1:0] ing0_data,
  output logic [WORD_W-1:0] egr0_data,

  // Port 4
  input  logic              ing4_valid,
  input  logic [SLOT_W-1:0] ing4_slot,
  input  logic              gnt4_valid,
  input  logic [SLOT_W-1:0] gnt4_slot,
  output logic              egr4_valid,
  input  logic [WORD_W-1:0] ing4_data,
  output logic [WORD_W-1:0] egr4_data,

  // Port 1
  input  logic              ing1_valid,
  input  logic [SLOT_W-1:0] ing1_slot,
  input  logic              gnt1_valid,
  input  logic [SLOT_W-1:0] gnt1_slot,
  output logic              egr1_valid,
  input  logic [WORD_W-1:0] ing1_data,
  output logic [WORD_W-1:0] egr1_data,

  // Port 5
  input  logic              ing5_valid,
  input  logic [SLOT_W-1:0] ing5_slot,
  input  logic              gnt5_valid,
  input  logic [SLOT_W-1:0] gnt5_slot,
  output logic              egr5_valid,
  input  logic [WORD_W-1:0] ing5_data,
  output logic [WORD_W-1:0] egr5_data,

  // Shared pins
  input  logic              mf_start,
  output logic              edge_clk,
  input  logic              apb_clk,
  input  logic              apb_rst_n,
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [15:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,
  output logic              apb_irq,
  input  logic              rst_n,
  input  logic              ref_clk,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [16:0]       scan_in,
  output logic [16:0]       scan_out,

  // Port 2
  input  logic              ing2_valid,
  input  logic [SLOT_W-1:0] ing2_slot,
  input  logic              gnt2_valid,
  input  logic [SLOT_W-1:0] gnt2_slot,
  output logic              egr2_valid,
  input  logic [WORD_W-1:0] ing2_data,
  output logic [WORD_W-1:0] egr2_data,

  // Port 6
  input  logic              ing6_valid,
  input  logic [SLOT_W-1:0] ing6_slot,
  input  logic              gnt6_valid,
  input  logic [SLOT_W-1:0] gnt6_slot,
  output logic              egr6_valid,
  input  logic [WORD_W-1:0] ing6_data,
  output logic [WORD_W-1:0] egr6_data,

  // Port 3
  input  logic              ing3_valid,
  input  logic [SLOT_W-1:0] ing3_slot,
  input  logic              gnt3_valid,
  input  logic [SLOT_W-1:0] gnt3_slot,
  output logic              egr3_valid,
  input  logic [WORD_W-1:0] ing3_data,
  output logic [WORD_W-1:0] egr3_data,

  // Port 7
  input  logic              ing7_valid,
  input  logic [SLOT_W-1:0] ing7_slot,
  input  logic              gnt7_valid,
  input  logic [SLOT_W-1:0] gnt7_slot,
  output logic              egr7_valid,
  input  logic [WORD_W-1:0] ing7_data,
  output logic [WORD_W-1:0] egr7_data
);

  // Clocks and resets
  logic              core_clk;
  logic              core_rst_n;
  logic              apb_sync_rst_n;
  logic              joint_reset;
  logic              pll_lock;
  logic              pll_bypass;
  logic [15:0]       pll_cfg;
  logic              bypass_select;
  logic              soft_reset;
  logic              core_in_reset;

  // Bridge
  logic              bridge_start;
  logic              bridge_done;
  logic              bridge_err;
  logic [31:0]       bridge_rdata;
  logic [N_PORT-1:0] cfg_req;
  logic              cfg_write;
  logic [9:0]        cfg_addr;
  logic [31:0]       cfg_wdata;
  logic [N_PORT-1:0] cfg_ack;
  logic [N_PORT-1:0] cfg_err;
  logic [31:0]       cfg_rdata   [N_PORT];
  logic              reg_req;
  logic              reg_ack;
  logic              reg_err;
  logic [31:0]       reg_rdata;

  // Map switch
  logic [N_PORT-1:0] map_arm;
  logic [N_PORT-1:0] map_ready;
  logic [N_PORT-1:0] arm_pending;
  logic              raise;
  logic              release_arms;
  logic [N_PORT-1:0] port_irq;

  // Edge registers to partitions
  logic [N_PORT-1:0] w0_valid;
  logic [SLOT_W-1:0] w0_slot     [N_PORT];
  logic [WORD_W-1:0] w0_data     [N_PORT];
  logic [N_PORT-1:0] w0_mf_start;
  logic [N_PORT-1:0] g0_valid;
  logic [SLOT_W-1:0] g0_slot     [N_PORT];
  logic [N_PORT-1:0] g5_valid;
  logic [WORD_W-1:0] g5_data     [N_PORT];

  // Segment lists
  logic [N_PORT-1:0] seg_req;
  logic [N_PORT-1:0] seg_empty;
  logic [N_PORT-1:0] seg_gnt;
  logic [SEG_W-1:0]  seg_gnt_id  [N_PORT];
  logic [N_PORT-1:0] seg_ret;
  logic [SEG_W-1:0]  seg_ret_id  [N_PORT];
  logic [7:0]        free_count  [N_PORT];

  logic              unused_pins;

  // ==================================================================
  // Clock and reset
  // ==================================================================
  es_pll u_pll (
    .ref_clk (ref_clk),
    .bypass  (pll_bypass),
    .cfg     (pll_cfg),
    .clk_out (core_clk),
    .lock    (pll_lock)
  );

  es_clkrst u_clkrst (
    .core_clk       (core_clk),
    .apb_clk        (apb_clk),
    .rst_n          (rst_n),
    .apb_rst_n      (apb_rst_n),
    .test_mode      (test_mode),
    .pll_lock       (pll_lock),
    .soft_reset     (soft_reset),
    .bypass_select  (bypass_select),
    .pll_bypass     (pll_bypass),
    .core_rst_n     (core_rst_n),
    .apb_sync_rst_n (apb_sync_rst_n),
    .joint_reset    (joint_reset)
  );

  assign edge_clk = core_clk;

  // ==================================================================
  // Configuration
  // ==================================================================
  es_apb_regs u_apb (
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_sync_rst_n),
    .joint_reset   (joint_reset),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr[15:2]),
    .apb_pwdata    (apb_pwdata[15:0]),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .pll_lock      (pll_lock),
    .pll_bypass    (pll_bypass),
    .core_rst_n    (core_rst_n),
    .soft_reset    (soft_reset),
    .pll_cfg       (pll_cfg),
    .bypass_select (bypass_select),
    .core_in_reset (core_in_reset),
    .port_irq      (port_irq),
    .bridge_start  (bridge_start),
    .bridge_done   (bridge_done),
    .bridge_err    (bridge_err),
    .bridge_rdata  (bridge_rdata)
  );

  es_apb_bridge u_bridge (
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_sync_rst_n),
    .joint_reset   (joint_reset),
    .apb_paddr     (apb_paddr[15:2]),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .start         (bridge_start),
    .core_in_reset (core_in_reset),
    .done          (bridge_done),
    .err           (bridge_err),
    .rdata         (bridge_rdata),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_err       (cfg_err),
    .cfg_rdata     (cfg_rdata),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_err       (reg_err),
    .reg_rdata     (reg_rdata)
  );

  es_core_regs u_core_regs (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .reg_req      (reg_req),
    .reg_write    (cfg_write),
    .reg_addr     (cfg_addr),
    .reg_wdata    (cfg_wdata[N_PORT-1:0]),
    .reg_ack      (reg_ack),
    .reg_err      (reg_err),
    .reg_rdata    (reg_rdata),
    .arm_pending  (arm_pending),
    .map_arm      (map_arm),
    .raise        (raise),
    .release_arms (release_arms),
    .free_count   (free_count)
  );

  // ==================================================================
  // Map switch
  // ==================================================================
  es_switchover u_switch (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .mf_start     (mf_start),
    .map_ready    (map_ready),
    .arm_pending  (arm_pending),
    .map_arm      (map_arm),
    .raise        (raise),
    .release_arms (release_arms)
  );

  // ==================================================================
  // Ports
  // ==================================================================

  // ------------------------------------------------------------------
  // Port 0
  // ------------------------------------------------------------------
  es_edge_port u_edge0 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .ing_valid   (ing0_valid),
    .ing_slot    (ing0_slot),
    .ing_data    (ing0_data),
    .gnt_valid   (gnt0_valid),
    .gnt_slot    (gnt0_slot),
    .mf_start    (mf_start),
    .egr_valid   (egr0_valid),
    .egr_data    (egr0_data),
    .w0_valid    (w0_valid[0]),
    .w0_slot     (w0_slot[0]),
    .w0_data     (w0_data[0]),
    .w0_mf_start (w0_mf_start[0]),
    .g0_valid    (g0_valid[0]),
    .g0_slot     (g0_slot[0]),
    .g5_valid    (g5_valid[0]),
    .g5_data     (g5_data[0])
  );

  es_port u_port0 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .ing_valid  (w0_valid[0]),
    .ing_slot   (w0_slot[0]),
    .ing_data   (w0_data[0]),
    .gnt_valid  (g0_valid[0]),
    .gnt_slot   (g0_slot[0]),
    .egr_valid  (g5_valid[0]),
    .egr_data   (g5_data[0]),
    .mf_start   (w0_mf_start[0]),
    .map_arm    (map_arm[0]),
    .map_ready  (map_ready[0]),
    .irq        (port_irq[0]),
    .cfg_req    (cfg_req[0]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[0]),
    .cfg_err    (cfg_err[0]),
    .cfg_rdata  (cfg_rdata[0]),
    .seg_req    (seg_req[0]),
    .seg_empty  (seg_empty[0]),
    .seg_gnt    (seg_gnt[0]),
    .seg_gnt_id (seg_gnt_id[0]),
    .seg_ret    (seg_ret[0]),
    .seg_ret_id (seg_ret_id[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  es_free_list u_free0 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .seg_req    (seg_req[0]),
    .seg_empty  (seg_empty[0]),
    .seg_gnt    (seg_gnt[0]),
    .seg_gnt_id (seg_gnt_id[0]),
    .seg_ret    (seg_ret[0]),
    .seg_ret_id (seg_ret_id[0]),
    .free_count (free_count[0])
  );

  // ------------------------------------------------------------------
  // Port 1
  // ------------------------------------------------------------------
  es_edge_port u_edge1 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .ing_valid   (ing1_valid),
    .ing_slot    (ing1_slot),
    .ing_data    (ing1_data),
    .gnt_valid   (gnt1_valid),
    .gnt_slot    (gnt1_slot),
    .mf_start    (mf_start),
    .egr_valid   (egr1_valid),
    .egr_data    (egr1_data),
    .w0_valid    (w0_valid[1]),
    .w0_slot     (w0_slot[1]),
    .w0_data     (w0_data[1]),
    .w0_mf_start (w0_mf_start[1]),
    .g0_valid    (g0_valid[1]),
    .g0_slot     (g0_slot[1]),
    .g5_valid    (g5_valid[1]),
    .g5_data     (g5_data[1])
  );

  es_port u_port1 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .ing_valid  (w0_valid[1]),
    .ing_slot   (w0_slot[1]),
    .ing_data   (w0_data[1]),
    .gnt_valid  (g0_valid[1]),
    .gnt_slot   (g0_slot[1]),
    .egr_valid  (g5_valid[1]),
    .egr_data   (g5_data[1]),
    .mf_start   (w0_mf_start[1]),
    .map_arm    (map_arm[1]),
    .map_ready  (map_ready[1]),
    .irq        (port_irq[1]),
    .cfg_req    (cfg_req[1]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[1]),
    .cfg_err    (cfg_err[1]),
    .cfg_rdata  (cfg_rdata[1]),
    .seg_req    (seg_req[1]),
    .seg_empty  (seg_empty[1]),
    .seg_gnt    (seg_gnt[1]),
    .seg_gnt_id (seg_gnt_id[1]),
    .seg_ret    (seg_ret[1]),
    .seg_ret_id (seg_ret_id[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  es_free_list u_free1 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .seg_req    (seg_req[1]),
    .seg_empty  (seg_empty[1]),
    .seg_gnt    (seg_gnt[1]),
    .seg_gnt_id (seg_gnt_id[1]),
    .seg_ret    (seg_ret[1]),
    .seg_ret_id (seg_ret_id[1]),
    .free_count (free_count[1])
  );

  // ------------------------------------------------------------------
  // Port 2
  // ------------------------------------------------------------------
  es_edge_port u_edge2 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .ing_valid   (ing2_valid),
    .ing_slot    (ing2_slot),
    .ing_data    (ing2_data),
    .gnt_valid   (gnt2_valid),
    .gnt_slot    (gnt2_slot),
    .mf_start    (mf_start),
    .egr_valid   (egr2_valid),
    .egr_data    (egr2_data),
    .w0_valid    (w0_valid[2]),
    .w0_slot     (w0_slot[2]),
    .w0_data     (w0_data[2]),
    .w0_mf_start (w0_mf_start[2]),
    .g0_valid    (g0_valid[2]),
    .g0_slot     (g0_slot[2]),
    .g5_valid    (g5_valid[2]),
    .g5_data     (g5_data[2])
  );

  es_port u_port2 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .ing_valid  (w0_valid[2]),
    .ing_slot   (w0_slot[2]),
    .ing_data   (w0_data[2]),
    .gnt_valid  (g0_valid[2]),
    .gnt_slot   (g0_slot[2]),
    .egr_valid  (g5_valid[2]),
    .egr_data   (g5_data[2]),
    .mf_start   (w0_mf_start[2]),
    .map_arm    (map_arm[2]),
    .map_ready  (map_ready[2]),
    .irq        (port_irq[2]),
    .cfg_req    (cfg_req[2]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[2]),
    .cfg_err    (cfg_err[2]),
    .cfg_rdata  (cfg_rdata[2]),
    .seg_req    (seg_req[2]),
    .seg_empty  (seg_empty[2]),
    .seg_gnt    (seg_gnt[2]),
    .seg_gnt_id (seg_gnt_id[2]),
    .seg_ret    (seg_ret[2]),
    .seg_ret_id (seg_ret_id[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  es_free_list u_free2 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .seg_req    (seg_req[2]),
    .seg_empty  (seg_empty[2]),
    .seg_gnt    (seg_gnt[2]),
    .seg_gnt_id (seg_gnt_id[2]),
    .seg_ret    (seg_ret[2]),
    .seg_ret_id (seg_ret_id[2]),
    .free_count (free_count[2])
  );

  // ------------------------------------------------------------------
  // Port 3
  // ------------------------------------------------------------------
  es_edge_port u_edge3 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .ing_valid   (ing3_valid),
    .ing_slot    (ing3_slot),
    .ing_data    (ing3_data),
    .gnt_valid   (gnt3_valid),
    .gnt_slot    (gnt3_slot),
    .mf_start    (mf_start),
    .egr_valid   (egr3_valid),
    .egr_data    (egr3_data),
    .w0_valid    (w0_valid[3]),
    .w0_slot     (w0_slot[3]),
    .w0_data     (w0_data[3]),
    .w0_mf_start (w0_mf_start[3]),
    .g0_valid    (g0_valid[3]),
    .g0_slot     (g0_slot[3]),
    .g5_valid    (g5_valid[3]),
    .g5_data     (g5_data[3])
  );

  es_port u_port3 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .ing_valid  (w0_valid[3]),
    .ing_slot   (w0_slot[3]),
    .ing_data   (w0_data[3]),
    .gnt_valid  (g0_valid[3]),
    .gnt_slot   (g0_slot[3]),
    .egr_valid  (g5_valid[3]),
    .egr_data   (g5_data[3]),
    .mf_start   (w0_mf_start[3]),
    .map_arm    (map_arm[3]),
    .map_ready  (map_ready[3]),
    .irq        (port_irq[3]),
    .cfg_req    (cfg_req[3]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[3]),
    .cfg_err    (cfg_err[3]),
    .cfg_rdata  (cfg_rdata[3]),
    .seg_req    (seg_req[3]),
    .seg_empty  (seg_empty[3]),
    .seg_gnt    (seg_gnt[3]),
    .seg_gnt_id (seg_gnt_id[3]),
    .seg_ret    (seg_ret[3]),
    .seg_ret_id (seg_ret_id[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  es_free_list u_free3 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .seg_req    (seg_req[3]),
    .seg_empty  (seg_empty[3]),
    .seg_gnt    (seg_gnt[3]),
    .seg_gnt_id (seg_gnt_id[3]),
    .seg_ret    (seg_ret[3]),
    .seg_ret_id (seg_ret_id[3]),
    .free_count (free_count[3])
  );

  // ------------------------------------------------------------------
  // Port 4
  // ------------------------------------------------------------------
  es_edge_port u_edge4 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .ing_valid   (ing4_valid),
    .ing_slot    (ing4_slot),
    .ing_data    (ing4_data),
    .gnt_valid   (gnt4_valid),
    .gnt_slot    (gnt4_slot),
    .mf_start    (mf_start),
    .egr_valid   (egr4_valid),
    .egr_data    (egr4_data),
    .w0_valid    (w0_valid[4]),
    .w0_slot     (w0_slot[4]),
    .w0_data     (w0_data[4]),
    .w0_mf_start (w0_mf_start[4]),
    .g0_valid    (g0_valid[4]),
    .g0_slot     (g0_slot[4]),
    .g5_valid    (g5_valid[4]),
    .g5_data     (g5_data[4])
  );

  es_port u_port4 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .ing_valid  (w0_valid[4]),
    .ing_slot   (w0_slot[4]),
    .ing_data   (w0_data[4]),
    .gnt_valid  (g0_valid[4]),
    .gnt_slot   (g0_slot[4]),
    .egr_valid  (g5_valid[4]),
    .egr_data   (g5_data[4]),
    .mf_start   (w0_mf_start[4]),
    .map_arm    (map_arm[4]),
    .map_ready  (map_ready[4]),
    .irq        (port_irq[4]),
    .cfg_req    (cfg_req[4]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[4]),
    .cfg_err    (cfg_err[4]),
    .cfg_rdata  (cfg_rdata[4]),
    .seg_req    (seg_req[4]),
    .seg_empty  (seg_empty[4]),
    .seg_gnt    (seg_gnt[4]),
    .seg_gnt_id (seg_gnt_id[4]),
    .seg_ret    (seg_ret[4]),
    .seg_ret_id (seg_ret_id[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8])
  );

  es_free_list u_free4 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .seg_req    (seg_req[4]),
    .seg_empty  (seg_empty[4]),
    .seg_gnt    (seg_gnt[4]),
    .seg_gnt_id (seg_gnt_id[4]),
    .seg_ret    (seg_ret[4]),
    .seg_ret_id (seg_ret_id[4]),
    .free_count (free_count[4])
  );

  // ------------------------------------------------------------------
  // Port 5
  // ------------------------------------------------------------------
  es_edge_port u_edge5 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .ing_valid   (ing5_valid),
    .ing_slot    (ing5_slot),
    .ing_data    (ing5_data),
    .gnt_valid   (gnt5_valid),
    .gnt_slot    (gnt5_slot),
    .mf_start    (mf_start),
    .egr_valid   (egr5_valid),
    .egr_data    (egr5_data),
    .w0_valid    (w0_valid[5]),
    .w0_slot     (w0_slot[5]),
    .w0_data     (w0_data[5]),
    .w0_mf_start (w0_mf_start[5]),
    .g0_valid    (g0_valid[5]),
    .g0_slot     (g0_slot[5]),
    .g5_valid    (g5_valid[5]),
    .g5_data     (g5_data[5])
  );

  es_port u_port5 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .ing_valid  (w0_valid[5]),
    .ing_slot   (w0_slot[5]),
    .ing_data   (w0_data[5]),
    .gnt_valid  (g0_valid[5]),
    .gnt_slot   (g0_slot[5]),
    .egr_valid  (g5_valid[5]),
    .egr_data   (g5_data[5]),
    .mf_start   (w0_mf_start[5]),
    .map_arm    (map_arm[5]),
    .map_ready  (map_ready[5]),
    .irq        (port_irq[5]),
    .cfg_req    (cfg_req[5]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[5]),
    .cfg_err    (cfg_err[5]),
    .cfg_rdata  (cfg_rdata[5]),
    .seg_req    (seg_req[5]),
    .seg_empty  (seg_empty[5]),
    .seg_gnt    (seg_gnt[5]),
    .seg_gnt_id (seg_gnt_id[5]),
    .seg_ret    (seg_ret[5]),
    .seg_ret_id (seg_ret_id[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10])
  );

  es_free_list u_free5 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .seg_req    (seg_req[5]),
    .seg_empty  (seg_empty[5]),
    .seg_gnt    (seg_gnt[5]),
    .seg_gnt_id (seg_gnt_id[5]),
    .seg_ret    (seg_ret[5]),
    .seg_ret_id (seg_ret_id[5]),
    .free_count (free_count[5])
  );

  // ------------------------------------------------------------------
  // Port 6
  // ------------------------------------------------------------------
  es_edge_port u_edge6 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .ing_valid   (ing6_valid),
    .ing_slot    (ing6_slot),
    .ing_data    (ing6_data),
    .gnt_valid   (gnt6_valid),
    .gnt_slot    (gnt6_slot),
    .mf_start    (mf_start),
    .egr_valid   (egr6_valid),
    .egr_data    (egr6_data),
    .w0_valid    (w0_valid[6]),
    .w0_slot     (w0_slot[6]),
    .w0_data     (w0_data[6]),
    .w0_mf_start (w0_mf_start[6]),
    .g0_valid    (g0_valid[6]),
    .g0_slot     (g0_slot[6]),
    .g5_valid    (g5_valid[6]),
    .g5_data     (g5_data[6])
  );

  es_port u_port6 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .ing_valid  (w0_valid[6]),
    .ing_slot   (w0_slot[6]),
    .ing_data   (w0_data[6]),
    .gnt_valid  (g0_valid[6]),
    .gnt_slot   (g0_slot[6]),
    .egr_valid  (g5_valid[6]),
    .egr_data   (g5_data[6]),
    .mf_start   (w0_mf_start[6]),
    .map_arm    (map_arm[6]),
    .map_ready  (map_ready[6]),
    .irq        (port_irq[6]),
    .cfg_req    (cfg_req[6]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[6]),
    .cfg_err    (cfg_err[6]),
    .cfg_rdata  (cfg_rdata[6]),
    .seg_req    (seg_req[6]),
    .seg_empty  (seg_empty[6]),
    .seg_gnt    (seg_gnt[6]),
    .seg_gnt_id (seg_gnt_id[6]),
    .seg_ret    (seg_ret[6]),
    .seg_ret_id (seg_ret_id[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12])
  );

  es_free_list u_free6 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .seg_req    (seg_req[6]),
    .seg_empty  (seg_empty[6]),
    .seg_gnt    (seg_gnt[6]),
    .seg_gnt_id (seg_gnt_id[6]),
    .seg_ret    (seg_ret[6]),
    .seg_ret_id (seg_ret_id[6]),
    .free_count (free_count[6])
  );

  // ------------------------------------------------------------------
  // Port 7
  // ------------------------------------------------------------------
  es_edge_port u_edge7 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .ing_valid   (ing7_valid),
    .ing_slot    (ing7_slot),
    .ing_data    (ing7_data),
    .gnt_valid   (gnt7_valid),
    .gnt_slot    (gnt7_slot),
    .mf_start    (mf_start),
    .egr_valid   (egr7_valid),
    .egr_data    (egr7_data),
    .w0_valid    (w0_valid[7]),
    .w0_slot     (w0_slot[7]),
    .w0_data     (w0_data[7]),
    .w0_mf_start (w0_mf_start[7]),
    .g0_valid    (g0_valid[7]),
    .g0_slot     (g0_slot[7]),
    .g5_valid    (g5_valid[7]),
    .g5_data     (g5_data[7])
  );

  es_port u_port7 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .ing_valid  (w0_valid[7]),
    .ing_slot   (w0_slot[7]),
    .ing_data   (w0_data[7]),
    .gnt_valid  (g0_valid[7]),
    .gnt_slot   (g0_slot[7]),
    .egr_valid  (g5_valid[7]),
    .egr_data   (g5_data[7]),
    .mf_start   (w0_mf_start[7]),
    .map_arm    (map_arm[7]),
    .map_ready  (map_ready[7]),
    .irq        (port_irq[7]),
    .cfg_req    (cfg_req[7]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[7]),
    .cfg_err    (cfg_err[7]),
    .cfg_rdata  (cfg_rdata[7]),
    .seg_req    (seg_req[7]),
    .seg_empty  (seg_empty[7]),
    .seg_gnt    (seg_gnt[7]),
    .seg_gnt_id (seg_gnt_id[7]),
    .seg_ret    (seg_ret[7]),
    .seg_ret_id (seg_ret_id[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14])
  );

  es_free_list u_free7 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .seg_req    (seg_req[7]),
    .seg_empty  (seg_empty[7]),
    .seg_gnt    (seg_gnt[7]),
    .seg_gnt_id (seg_gnt_id[7]),
    .seg_ret    (seg_ret[7]),
    .seg_ret_id (seg_ret_id[7]),
    .free_count (free_count[7])
  );

  // ------------------------------------------------------------------
  // Scan and spare pins
  // ------------------------------------------------------------------
  // scan_in[16] and scan_out[16] belong to the top's own chain, which is
  // stitched in layout.
  assign scan_out[16] = 1'b0;
  assign unused_pins  = ^{scan_in[16], apb_paddr[1:0]};

endmodule
