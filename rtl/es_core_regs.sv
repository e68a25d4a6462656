// ======================================================================
// es_core_regs.sv: top registers in the core clock domain
// ======================================================================

module es_core_regs
  import es_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Bridge
  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [9:0]        reg_addr,
  input  logic [N_PORT-1:0] reg_wdata,
  output logic              reg_ack,
  output logic              reg_err,
  output logic [31:0]       reg_rdata,

  // Switchover
  output logic [N_PORT-1:0] arm_pending,
  input  logic [N_PORT-1:0] map_arm,
  input  logic              raise,
  input  logic              release_arms,

  // Free lists
  input  logic [7:0]        free_count [N_PORT]
);

  localparam logic [9:0] ADDR_MAP_ARM       = TOP_MAP_ARM[11:2];
  localparam logic [9:0] ADDR_SWITCH_STATUS = TOP_SWITCH_STATUS[11:2];
  localparam logic [9:0] ADDR_FREE_COUNT    = TOP_FREE_COUNT[11:2];

  logic              sel_map_arm;
  logic              sel_switch_status;
  logic              sel_free_count;
  logic [2:0]        count_port;
  logic              arm_write;

  logic [N_PORT-1:0] last_switched;
  logic [15:0]       switch_count;

  // ------------------------------------------------------------------
  // Decode
  // ------------------------------------------------------------------
  assign sel_map_arm       = (reg_addr == ADDR_MAP_ARM);
  assign sel_switch_status = (reg_addr == ADDR_SWITCH_STATUS);
  assign sel_free_count    = (reg_addr[9:3] == ADDR_FREE_COUNT[9:3]);
  assign count_port        = reg_addr[2:0];

  assign arm_write = reg_req & reg_write & sel_map_arm;

  // ------------------------------------------------------------------
  // Answer
  // ------------------------------------------------------------------
  // Every source is a register, so the answer is given in the cycle of
  // the request and registered by the bridge.
  assign reg_ack = reg_req;
  assign reg_err = ~(sel_map_arm | sel_switch_status | sel_free_count)
                 | (reg_write & ~sel_map_arm);

  always_comb begin
    reg_rdata = '0;
    if (sel_map_arm) begin
      reg_rdata[N_PORT-1:0] = arm_pending | map_arm;
    end
    if (sel_switch_status) begin
      reg_rdata = {switch_count, 8'd0, last_switched};
    end
    if (sel_free_count) begin
      reg_rdata[7:0] = free_count[count_port];
    end
  end

  // ------------------------------------------------------------------
  // MAP_ARM and SWITCH_STATUS
  // ------------------------------------------------------------------
  // Raised arms leave the pending set at once, so a bit written while a
  // switch is under way waits for the next one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_pending <= '0;
    end else begin
      arm_pending <= (raise ? '0 : arm_pending) | (arm_write ? reg_wdata : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_switched <= '0;
      switch_count  <= '0;
    end else if (release_arms) begin
      last_switched <= map_arm;
      switch_count  <= switch_count + 16'd1;
    end
  end

endmodule
