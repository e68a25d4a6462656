// ======================================================================
// es_resize.sv: channel commands, LCR and BWR sequence
// ======================================================================

module es_resize
  import es_pkg::*;
#(
  localparam int SEGMENTS_W = $clog2(N_SLOT + 1)
)
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  command_pending,
  input  logic                  command_valid,
  input  logic [2:0]            command_op,
  input  logic [CHAN_W-1:0]     command_channel,
  input  logic                  channel_active,
  input  logic [SEGMENTS_W-1:0] channel_segments,
  input  logic [SEG_W-1:0]      channel_anchor,

  input  logic [RATE_W-1:0]     ramp_start,
  input  logic [STEP_W-1:0]     ramp_step,
  input  logic [7:0]            ramp_count,
  input  logic [15:0]           ramp_interval,

  input  logic                  armed,
  input  logic                  switch_now,

  input  logic                  seg_empty,
  input  logic                  seg_gnt,
  input  logic [SEG_W-1:0]      seg_gnt_id,
  output logic                  seg_req,
  output logic                  seg_ret,
  output logic [SEG_W-1:0]      seg_ret_id,

  output logic [SEG_W-1:0]      walk_lookup,
  input  logic [SEG_W-1:0]      walk_next,
  output logic                  link_write_enable,
  output logic [SEG_W-1:0]      link_write_segment,

  output logic                  open_enable,
  output logic [SEG_W-1:0]      open_anchor,
  output logic                  close_enable,

  output logic [CHAN_W-1:0]     channel,
  output logic                  insert_pending,
  output logic [SEG_W-1:0]      insert_segment,
  output logic                  remove_pending,
  input  logic                  insert_done,
  input  logic                  remove_done,
  input  logic [SEG_W-1:0]      removed_segment,

  output logic                  rate_enable,
  output logic [RATE_W-1:0]     rate,
  output logic                  shrink,
  input  logic                  drain_seen,

  output logic [3:0]            phase,
  output logic                  ready,
  output logic [2:0]            error,
  output logic                  done_event,
  output logic                  refused_event,
  output logic                  ready_event
);

  // ------------------------------------------------------------------
  // Segment interface registers
  // ------------------------------------------------------------------
  logic                  granted;
  logic [SEG_W-1:0]      granted_segment;
  logic                  list_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted    <= 1'b0;
      list_empty <= 1'b1;
    end else begin
      granted    <= seg_gnt;
      list_empty <= seg_empty;
    end
  end

  always_ff @(posedge clk) begin
    granted_segment <= seg_gnt_id;
  end

  // ------------------------------------------------------------------
  // Command check
  // ------------------------------------------------------------------
  logic                  op_open;
  logic                  op_close;
  logic                  op_grow;
  logic                  op_shrink;
  logic [2:0]            refusal;
  logic                  refuse;
  logic                  accept;

  assign op_open   = command_op == OP_OPEN;
  assign op_close  = command_op == OP_CLOSE;
  assign op_grow   = command_op == OP_GROW;
  assign op_shrink = command_op == OP_SHRINK;

  always_comb begin
    if (!(op_open || op_close || op_grow || op_shrink) || command_channel >= CHAN_W'(N_CHAN)) begin
      refusal = ERR_ARG;
    end else if (phase != PH_IDLE || armed) begin
      refusal = ERR_BUSY;
    end else if (op_open == channel_active) begin
      refusal = ERR_STATE;
    end else if ((op_shrink && channel_segments == SEGMENTS_W'(1))
              || (op_grow && channel_segments >= SEGMENTS_W'(N_SLOT))) begin
      refusal = ERR_LIMIT;
    end else if ((op_open || op_grow) && list_empty) begin
      refusal = ERR_EMPTY;
    end else begin
      refusal = 3'd0;
    end
  end

  assign refuse = command_valid && refusal != 3'd0;
  assign accept = command_valid && refusal == 3'd0;

  // ------------------------------------------------------------------
  // Rate ramp
  // ------------------------------------------------------------------
  // The settings are copied when the ramp starts. An interval of 0 counts
  // as 65536 cycles.
  logic                  ramp_begin;
  logic                  ramp_running;
  logic                  ramp_over;
  logic                  ramp_tick;
  logic                  ramp_end;
  logic [STEP_W-1:0]     step;
  logic [15:0]           interval;
  logic [15:0]           timer;
  logic [7:0]            steps_left;
  logic [RATE_W+1:0]     stepped;
  logic [RATE_W-1:0]     stepped_rate;

  assign ramp_begin   = (accept && op_shrink) || (phase == PH_GROW_READY && switch_now);
  assign ramp_running = (phase == PH_GROW_RAMP || phase == PH_SHRINK_RAMP) && !ramp_over;
  assign ramp_tick    = ramp_running && timer == '0;
  assign ramp_end     = ramp_tick && steps_left == '0;
  assign stepped      = {2'b00, rate} + {{(RATE_W+2-STEP_W){step[STEP_W-1]}}, step};
  assign stepped_rate = stepped[RATE_W+1]                ? '0       :
                        stepped > (RATE_W+2)'(RATE_ONE) ? RATE_ONE :
                                                          RATE_W'(stepped);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ramp_over <= 1'b0;
    end else if (ramp_begin) begin
      ramp_over <= 1'b0;
    end else if (ramp_end) begin
      ramp_over <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ramp_begin) begin
      rate       <= ramp_start > RATE_ONE ? RATE_ONE : ramp_start;
      step       <= ramp_step;
      interval   <= ramp_interval;
      timer      <= ramp_interval - 1'b1;
      steps_left <= ramp_count;
    end else if (ramp_tick && !ramp_end) begin
      rate       <= stepped_rate;
      timer      <= interval - 1'b1;
      steps_left <= steps_left - 1'b1;
    end else if (ramp_running) begin
      timer      <= timer - 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Phase
  // ------------------------------------------------------------------
  logic [3:0]            phase_next;
  logic [SEGMENTS_W-1:0] remaining;

  always_comb begin
    phase_next = phase;
    case (phase)
      PH_IDLE: begin
        if (accept) begin
          phase_next = op_open   ? PH_OPEN        :
                       op_close  ? PH_CLOSE       :
                       op_grow   ? PH_GROW_SEG    :
                                   PH_SHRINK_RAMP;
        end
      end
      PH_OPEN: begin
        if (granted) begin
          phase_next = PH_IDLE;
        end
      end
      PH_CLOSE: begin
        if (remaining == SEGMENTS_W'(1)) begin
          phase_next = PH_IDLE;
        end
      end
      PH_GROW_SEG: begin
        if (granted) begin
          phase_next = PH_GROW_LINK;
        end
      end
      PH_GROW_LINK: begin
        if (insert_done) begin
          phase_next = PH_GROW_READY;
        end
      end
      PH_GROW_READY: begin
        if (switch_now) begin
          phase_next = PH_GROW_RAMP;
        end
      end
      PH_GROW_RAMP: begin
        if (ramp_end) begin
          phase_next = PH_IDLE;
        end
      end
      PH_SHRINK_RAMP: begin
        if (ramp_over && drain_seen) begin
          phase_next = PH_SHRINK_READY;
        end
      end
      PH_SHRINK_READY: begin
        if (switch_now) begin
          phase_next = PH_SHRINK_UNLINK;
        end
      end
      PH_SHRINK_UNLINK: begin
        if (remove_done) begin
          phase_next = PH_IDLE;
        end
      end
      default: begin
        phase_next = PH_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase         <= PH_IDLE;
      ready         <= 1'b1;
      error         <= 3'd0;
      done_event    <= 1'b0;
      refused_event <= 1'b0;
      ready_event   <= 1'b0;
    end else begin
      phase         <= phase_next;
      ready         <= !command_pending
                    && (phase_next == PH_IDLE || phase_next == PH_GROW_READY || phase_next == PH_SHRINK_READY);
      done_event    <= phase != PH_IDLE && phase_next == PH_IDLE;
      refused_event <= refuse;
      ready_event   <= phase_next != phase
                    && (phase_next == PH_GROW_READY || phase_next == PH_SHRINK_READY);
      if (refuse) begin
        error <= refusal;
      end
    end
  end

  // ------------------------------------------------------------------
  // Channel and segments of the running command
  // ------------------------------------------------------------------
  logic [SEG_W-1:0]      segment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel <= '0;
    end else if (accept) begin
      channel <= command_channel;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && op_close) begin
      segment   <= channel_anchor;
      remaining <= channel_segments;
    end else if (phase == PH_CLOSE) begin
      segment   <= walk_next;
      remaining <= remaining - 1'b1;
    end else if (phase == PH_GROW_SEG && granted) begin
      segment   <= granted_segment;
    end
  end

  assign walk_lookup = segment;

  // ------------------------------------------------------------------
  // Segment requests and returns
  // ------------------------------------------------------------------
  // seg_req falls in the cycle after seg_gnt, so one request takes one
  // segment.
  logic                  returning;

  assign returning = phase == PH_CLOSE || remove_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_req <= 1'b0;
      seg_ret <= 1'b0;
    end else begin
      seg_req <= (seg_req && !seg_gnt) || (accept && (op_open || op_grow));
      seg_ret <= returning;
    end
  end

  always_ff @(posedge clk) begin
    seg_ret_id <= !returning        ? '0      :
                  phase == PH_CLOSE ? segment :
                                      removed_segment;
  end

  // ------------------------------------------------------------------
  // Channel state, link table and pipeline controls
  // ------------------------------------------------------------------
  assign open_enable        = phase == PH_OPEN && granted;
  assign open_anchor        = granted_segment;
  assign close_enable       = accept && op_close;
  assign link_write_enable  = open_enable;
  assign link_write_segment = granted_segment;

  assign insert_pending = phase == PH_GROW_LINK;
  assign insert_segment = segment;
  assign remove_pending = phase == PH_SHRINK_UNLINK;

  assign rate_enable = phase == PH_GROW_RAMP || phase == PH_SHRINK_RAMP || phase == PH_SHRINK_READY;
  assign shrink      = phase == PH_SHRINK_RAMP || phase == PH_SHRINK_READY || phase == PH_SHRINK_UNLINK;

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  grant_only_when_asked: assert property (@(posedge clk) disable iff (!rst_n)
    !(granted && phase != PH_OPEN && phase != PH_GROW_SEG));

  relink_only_when_pending: assert property (@(posedge clk) disable iff (!rst_n)
    !(((insert_done && !insert_pending) || (remove_done && !remove_pending))));

endmodule
