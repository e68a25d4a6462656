// ======================================================================
// es_port_cfg.sv: port registers, configuration bus and map switch
// ======================================================================

module es_port_cfg
  import es_pkg::*;
#(
  localparam int FILL_W     = $clog2(N_SLOT * SEG_WORDS + 1),
  localparam int SEGMENTS_W = $clog2(N_SLOT + 1),
  localparam int ENTRY_W    = CHAN_W + 1
)
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [9:0]            cfg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]           cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic                  cfg_ack,
  output logic                  cfg_err,
  output logic [31:0]           cfg_rdata,

  input  logic                  mf_start,
  input  logic                  map_arm,
  output logic                  armed,
  output logic                  switch_now,

  output logic                  ing_map_write,
  output logic                  gnt_map_write,
  output logic [SLOT_W-1:0]     map_write_slot,
  output logic [ENTRY_W-1:0]    map_write_entry,
  output logic [SLOT_W-1:0]     map_read_slot,
  output logic                  map_read_active,
  input  logic [ENTRY_W-1:0]    ing_map_entry,
  input  logic [ENTRY_W-1:0]    gnt_map_entry,

  output logic [CHAN_W-1:0]     state_channel,
  input  logic                  state_active,
  input  logic                  state_primed,
  input  logic [SEGMENTS_W-1:0] state_segments,
  input  logic [FILL_W-1:0]     state_write_count,
  input  logic [FILL_W-1:0]     state_read_count,

  output logic                  command_pending,
  output logic                  command_valid,
  output logic [2:0]            command_op,
  output logic [CHAN_W-1:0]     command_channel,
  output logic [RATE_W-1:0]     ramp_start,
  output logic [STEP_W-1:0]     ramp_step,
  output logic [7:0]            ramp_count,
  output logic [15:0]           ramp_interval,

  input  logic [3:0]            resize_phase,
  input  logic                  resize_ready,
  input  logic [2:0]            resize_error,
  input  logic [CHAN_W-1:0]     resize_channel,
  input  logic                  done_event,
  input  logic                  refused_event,
  input  logic                  ready_event,
  input  logic                  overflow,
  input  logic                  underflow,

  output logic                  irq
);

  localparam int IRQ_W  = 6;
  localparam int DATA_W = STEP_W;
  localparam int READ_W = 16 + FILL_W;

  localparam logic [9:0] ADDR_CMD             = REG_CMD[11:2];
  localparam logic [9:0] ADDR_RESIZE_STATUS   = REG_RESIZE_STATUS[11:2];
  localparam logic [9:0] ADDR_IRQ_STATUS      = REG_IRQ_STATUS[11:2];
  localparam logic [9:0] ADDR_IRQ_ENABLE      = REG_IRQ_ENABLE[11:2];
  localparam logic [9:0] ADDR_RAMP_START      = REG_RAMP_START[11:2];
  localparam logic [9:0] ADDR_RAMP_STEP       = REG_RAMP_STEP[11:2];
  localparam logic [9:0] ADDR_RAMP_COUNT      = REG_RAMP_COUNT[11:2];
  localparam logic [9:0] ADDR_RAMP_INTERVAL   = REG_RAMP_INTERVAL[11:2];
  localparam logic [9:0] ADDR_OVERFLOW_COUNT  = REG_OVERFLOW_COUNT[11:2];
  localparam logic [9:0] ADDR_UNDERFLOW_COUNT = REG_UNDERFLOW_COUNT[11:2];
  localparam logic [9:0] ADDR_SWITCH_COUNT    = REG_SWITCH_COUNT[11:2];

  localparam logic [2:0] REGION_ING_MAP        = REG_ING_MAP[11:9];
  localparam logic [2:0] REGION_GNT_MAP        = REG_GNT_MAP[11:9];
  localparam logic [2:0] REGION_ING_MAP_ACTIVE = REG_ING_MAP_ACTIVE[11:9];
  localparam logic [2:0] REGION_GNT_MAP_ACTIVE = REG_GNT_MAP_ACTIVE[11:9];
  localparam logic [2:0] REGION_CHAN_STATUS    = REG_CHAN_STATUS[11:9];

  // ------------------------------------------------------------------
  // Map switch
  // ------------------------------------------------------------------
  // The retimed multiframe start is in W2 in the cycle after it is on
  // this port, beside slot 0 in both look-ups. One switch is taken for
  // each rise of map_arm.
  logic                  frame_start;
  logic                  switched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      armed       <= 1'b0;
      switched    <= 1'b0;
    end else begin
      frame_start <= mf_start;
      armed       <= map_arm;
      switched    <= armed && (switched || switch_now);
    end
  end

  assign switch_now = frame_start && armed && !switched;

  // ------------------------------------------------------------------
  // Access: input register
  // ------------------------------------------------------------------
  logic                  request_a;
  logic                  write_a;
  logic [9:0]            address_a;
  logic [DATA_W-1:0]     data_a;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_a <= 1'b0;
    end else begin
      request_a <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_a   <= cfg_write;
    address_a <= cfg_addr;
    data_a    <= cfg_wdata[DATA_W-1:0];
  end

  // ------------------------------------------------------------------
  // Access: decode
  // ------------------------------------------------------------------
  logic [2:0]            region_a;
  logic                  in_table_a;
  logic                  mapped_a;
  logic                  read_only_a;
  logic                  command_a;

  assign region_a   = address_a[9:7];
  assign in_table_a = address_a[6:0] < 7'(N_SLOT);
  assign command_a  = request_a && write_a && address_a == ADDR_CMD;

  always_comb begin
    mapped_a    = 1'b0;
    read_only_a = 1'b0;
    case (region_a)
      REGION_ING_MAP, REGION_GNT_MAP: begin
        mapped_a    = in_table_a;
      end
      REGION_ING_MAP_ACTIVE, REGION_GNT_MAP_ACTIVE, REGION_CHAN_STATUS: begin
        mapped_a    = in_table_a;
        read_only_a = 1'b1;
      end
      default: begin
        mapped_a    = address_a >= ADDR_CMD && address_a <= ADDR_SWITCH_COUNT;
        read_only_a = address_a == ADDR_RESIZE_STATUS || address_a == ADDR_SWITCH_COUNT;
      end
    endcase
  end

  logic                  request_b;
  logic                  write_b;
  logic                  error_b;
  logic [9:0]            address_b;
  logic [DATA_W-1:0]     data_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_b <= 1'b0;
    end else begin
      request_b <= request_a;
    end
  end

  always_ff @(posedge clk) begin
    write_b   <= write_a;
    error_b   <= !mapped_a || (write_a && read_only_a);
    address_b <= address_a;
    data_b    <= data_a;
  end

  // The channel stays on the state read port until the next access.
  always_ff @(posedge clk) begin
    if (request_a) begin
      state_channel <= address_a == ADDR_CMD ? data_a[14:8] : address_a[6:0];
    end
  end

  // ------------------------------------------------------------------
  // Access: read and write
  // ------------------------------------------------------------------
  logic                  take_b;
  logic                  store_b;
  logic [2:0]            region_b;

  assign take_b   = request_b && !error_b;
  assign store_b  = take_b && write_b;
  assign region_b = address_b[9:7];

  assign map_write_slot  = address_b[6:0];
  assign map_write_entry = data_b[ENTRY_W-1:0];
  assign ing_map_write   = store_b && region_b == REGION_ING_MAP;
  assign gnt_map_write   = store_b && region_b == REGION_GNT_MAP;
  assign map_read_slot   = address_b[6:0];
  assign map_read_active = region_b == REGION_ING_MAP_ACTIVE || region_b == REGION_GNT_MAP_ACTIVE;

  // ------------------------------------------------------------------
  // Command
  // ------------------------------------------------------------------
  // A CMD write is taken two cycles later than other accesses, with READY
  // held low from its decode. An arm that the top raised on the earlier
  // READY has then reached armed, and the command is refused.
  logic                  command_b;
  logic                  command_c;

  assign command_b       = store_b && address_b == ADDR_CMD;
  assign command_pending = command_a || command_b || command_c || command_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_c     <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      command_c     <= command_b;
      command_valid <= command_c;
    end
  end

  always_ff @(posedge clk) begin
    if (command_b) begin
      command_op      <= data_b[2:0];
      command_channel <= data_b[14:8];
    end
  end

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------
  logic [IRQ_W-1:0]      irq_status;
  logic [IRQ_W-1:0]      irq_enable;
  logic [IRQ_W-1:0]      irq_events;
  logic [15:0]           overflow_count;
  logic [15:0]           underflow_count;
  logic [15:0]           switch_count;
  logic                  overflow_seen;
  logic                  underflow_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_seen  <= 1'b0;
      underflow_seen <= 1'b0;
    end else begin
      overflow_seen  <= overflow;
      underflow_seen <= underflow;
    end
  end

  function automatic logic [15:0] saturate(input logic [15:0] count, input logic event_seen);
    return count == '1 ? count : count + 16'(event_seen);
  endfunction

  assign irq_events = {underflow_seen, overflow_seen, switch_now, ready_event, refused_event, done_event};

  // An event in the cycle of a write that clears its bit or its count is
  // kept, so none is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status      <= '0;
      irq_enable      <= '0;
      ramp_start      <= RATE_ONE;
      ramp_step       <= '0;
      ramp_count      <= '0;
      ramp_interval   <= 16'h0100;
      overflow_count  <= '0;
      underflow_count <= '0;
      switch_count    <= '0;
    end else begin
      irq_status <= (irq_status & ~(store_b && address_b == ADDR_IRQ_STATUS ? data_b[IRQ_W-1:0] : '0))
                  | irq_events;
      if (store_b && address_b == ADDR_IRQ_ENABLE) begin
        irq_enable <= data_b[IRQ_W-1:0];
      end
      if (store_b && address_b == ADDR_RAMP_START) begin
        ramp_start <= data_b[RATE_W-1:0];
      end
      if (store_b && address_b == ADDR_RAMP_STEP) begin
        ramp_step <= data_b[STEP_W-1:0];
      end
      if (store_b && address_b == ADDR_RAMP_COUNT) begin
        ramp_count <= data_b[7:0];
      end
      if (store_b && address_b == ADDR_RAMP_INTERVAL) begin
        ramp_interval <= data_b[15:0];
      end
      overflow_count  <= saturate(store_b && address_b == ADDR_OVERFLOW_COUNT  ? '0 : overflow_count,
                                  overflow_seen);
      underflow_count <= saturate(store_b && address_b == ADDR_UNDERFLOW_COUNT ? '0 : underflow_count,
                                  underflow_seen);
      switch_count    <= switch_count + 16'(switch_now);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // ------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------
  logic [ENTRY_W-1:0]    map_entry;
  logic [FILL_W-1:0]     fill;
  logic [READ_W-1:0]     channel_status;
  logic [READ_W-1:0]     resize_status;
  logic [READ_W-1:0]     read_value;

  assign map_entry = address_b[7] ? gnt_map_entry : ing_map_entry;
  assign fill      = state_write_count - state_read_count;

  // An inactive channel reads as zero in every field.
  assign channel_status = !state_active ? '0 :
                          {fill, 1'b0, 7'(state_segments), 6'b0, state_primed, 1'b1};

  assign resize_status = {(READ_W-23)'(0), resize_channel, 5'b0, resize_error, resize_phase,
                          2'b0, resize_ready, resize_phase != PH_IDLE};

  always_comb begin
    read_value = '0;
    case (region_b)
      REGION_ING_MAP, REGION_GNT_MAP, REGION_ING_MAP_ACTIVE, REGION_GNT_MAP_ACTIVE: begin
        read_value = READ_W'(map_entry);
      end
      REGION_CHAN_STATUS: begin
        read_value = channel_status;
      end
      default: begin
        case (address_b)
          ADDR_RESIZE_STATUS:   read_value = resize_status;
          ADDR_IRQ_STATUS:      read_value = READ_W'(irq_status);
          ADDR_IRQ_ENABLE:      read_value = READ_W'(irq_enable);
          ADDR_RAMP_START:      read_value = READ_W'(ramp_start);
          ADDR_RAMP_STEP:       read_value = READ_W'(ramp_step);
          ADDR_RAMP_COUNT:      read_value = READ_W'(ramp_count);
          ADDR_RAMP_INTERVAL:   read_value = READ_W'(ramp_interval);
          ADDR_OVERFLOW_COUNT:  read_value = READ_W'(overflow_count);
          ADDR_UNDERFLOW_COUNT: read_value = READ_W'(underflow_count);
          ADDR_SWITCH_COUNT:    read_value = READ_W'(switch_count);
          default:              read_value = '0;
        endcase
      end
    endcase
  end

  // ------------------------------------------------------------------
  // Answer
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
    end else begin
      cfg_ack <= (request_b && !command_b) || command_valid;
      cfg_err <= request_b && error_b;
    end
  end

  // No register reads above its fill field, so the top bits are tied.
  always_ff @(posedge clk) begin
    cfg_rdata[READ_W-1:0] <= take_b && !write_b ? read_value : '0;
  end

  assign cfg_rdata[31:READ_W] = '0;

endmodule
