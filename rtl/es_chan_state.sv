// ======================================================================
// es_chan_state.sv: per-channel flags, ring size, anchor and counts
// ======================================================================

module es_chan_state
  import es_pkg::*;
#(
  localparam int FILL_W     = $clog2(N_SLOT * SEG_WORDS + 1),
  localparam int SEGMENTS_W = $clog2(N_SLOT + 1)
)
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [N_CHAN-1:0]     ingress_select,
  output logic                  ingress_active,
  output logic                  ingress_primed,
  output logic [SEGMENTS_W-1:0] ingress_segments,
  output logic [SEG_W-1:0]      ingress_anchor,
  output logic [FILL_W-1:0]     ingress_write_count,
  output logic [FILL_W-1:0]     ingress_read_count,

  input  logic [N_CHAN-1:0]     grant_select,
  output logic                  grant_active,
  output logic                  grant_primed,
  output logic [SEGMENTS_W-1:0] grant_segments,
  output logic [SEG_W-1:0]      grant_anchor,
  output logic [FILL_W-1:0]     grant_write_count,
  output logic [FILL_W-1:0]     grant_read_count,

  input  logic [CHAN_W-1:0]     status_channel,
  output logic                  status_active,
  output logic                  status_primed,
  output logic [SEGMENTS_W-1:0] status_segments,
  output logic [SEG_W-1:0]      status_anchor,
  output logic [FILL_W-1:0]     status_write_count,
  output logic [FILL_W-1:0]     status_read_count,

  input  logic                  write_count_enable,
  input  logic [CHAN_W-1:0]     write_count_channel,
  input  logic [FILL_W-1:0]     write_count_value,
  input  logic                  read_count_enable,
  input  logic [FILL_W-1:0]     read_count_value,
  input  logic                  prime_enable,

  input  logic                  ring_enable,
  input  logic [SEGMENTS_W-1:0] ring_segments,
  input  logic [SEG_W-1:0]      ring_anchor,

  input  logic                  open_enable,
  input  logic [CHAN_W-1:0]     open_channel,
  input  logic [SEG_W-1:0]      open_anchor,
  input  logic                  close_enable,
  input  logic [CHAN_W-1:0]     close_channel
);

  localparam int GROUP = 8;

  logic                  active      [N_CHAN];
  logic                  primed      [N_CHAN];
  logic [SEGMENTS_W-1:0] segments    [N_CHAN];
  logic [SEG_W-1:0]      anchor      [N_CHAN];
  logic [FILL_W-1:0]     write_count [N_CHAN];
  logic [FILL_W-1:0]     read_count  [N_CHAN];

  logic [SEGMENTS_W-1:0] segments_d;
  logic [SEG_W-1:0]      anchor_d;

  // ------------------------------------------------------------------
  // Flags
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CHAN; c++) begin
      if (!rst_n) begin
        active[c] <= 1'b0;
        primed[c] <= 1'b0;
      end else if (open_enable && open_channel == CHAN_W'(c)) begin
        active[c] <= 1'b1;
        primed[c] <= 1'b0;
      end else if (close_enable && close_channel == CHAN_W'(c)) begin
        active[c] <= 1'b0;
        primed[c] <= 1'b0;
      end else if (prime_enable && grant_select[c]) begin
        primed[c] <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Ring size and anchor
  // ------------------------------------------------------------------
  assign segments_d = !rst_n      ? '0             :
                      open_enable ? SEGMENTS_W'(1) :
                                    ring_segments;
  assign anchor_d   = !rst_n      ? '0             :
                      open_enable ? open_anchor    :
                                    ring_anchor;

  // Gates cover groups of eight channels, with a load enable per channel,
  // so that the gated clocks stay few.
  logic [N_CHAN-1:0] ring_load;

  for (genvar c = 0; c < N_CHAN; c++) begin : g_ring_load
    assign ring_load[c] = !rst_n || (open_enable && open_channel == CHAN_W'(c))
                                 || (ring_enable && ingress_select[c]);
  end

  for (genvar g = 0; g < N_CHAN / GROUP; g++) begin : g_ring
    logic gated_clk;

    es_clock_gate u_gate (
      .clk         (clk),
      .enable      (|ring_load[g*GROUP +: GROUP]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    for (genvar e = 0; e < GROUP; e++) begin : g_entry
      logic [SEGMENTS_W-1:0] size;
      logic [SEG_W-1:0]      first;

      always_ff @(posedge gated_clk) begin
        if (ring_load[g*GROUP+e]) begin
          size  <= segments_d;
          first <= anchor_d;
        end
      end

      assign segments[g*GROUP+e] = size;
      assign anchor[g*GROUP+e]   = first;
    end
  end

  // ------------------------------------------------------------------
  // Write and read counts
  // ------------------------------------------------------------------
  // An open clears its channel's counts in the same cycle in which the
  // pipeline may count another channel, so the clear is per entry.
  logic [N_CHAN-1:0] clear;
  logic [N_CHAN-1:0] write_load;
  logic [N_CHAN-1:0] read_load;

  for (genvar c = 0; c < N_CHAN; c++) begin : g_count_load
    assign clear[c]      = !rst_n || (open_enable && open_channel == CHAN_W'(c));
    assign write_load[c] = clear[c] || (write_count_enable && write_count_channel == CHAN_W'(c));
    assign read_load[c]  = clear[c] || (read_count_enable && grant_select[c]);
  end

  for (genvar g = 0; g < N_CHAN / GROUP; g++) begin : g_count
    logic write_clk;
    logic read_clk;

    es_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (|write_load[g*GROUP +: GROUP]),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    es_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (|read_load[g*GROUP +: GROUP]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    for (genvar e = 0; e < GROUP; e++) begin : g_entry
      logic [FILL_W-1:0] written;
      logic [FILL_W-1:0] consumed;

      always_ff @(posedge write_clk) begin
        if (write_load[g*GROUP+e]) begin
          written <= clear[g*GROUP+e] ? '0 : write_count_value;
        end
      end

      always_ff @(posedge read_clk) begin
        if (read_load[g*GROUP+e]) begin
          consumed <= clear[g*GROUP+e] ? '0 : read_count_value;
        end
      end

      assign write_count[g*GROUP+e] = written;
      assign read_count[g*GROUP+e]  = consumed;
    end
  end

  // ------------------------------------------------------------------
  // Read ports
  // ------------------------------------------------------------------
  // Channels 80 to 127 read as inactive, so a map entry that names one
  // leaves its slot unassigned. The pipeline ports take one-hot selects.
  localparam int STATE_W = 2 + SEGMENTS_W + SEG_W + 2 * FILL_W;

  logic [STATE_W-1:0] state [N_CHAN];
  logic [STATE_W-1:0] ingress_state;
  logic [STATE_W-1:0] grant_state;
  logic [STATE_W-1:0] status_state;

  for (genvar c = 0; c < N_CHAN; c++) begin : g_state
    assign state[c] = {active[c], primed[c], segments[c], anchor[c], write_count[c], read_count[c]};
  end

  always_comb begin
    ingress_state = '0;
    grant_state   = '0;
    status_state  = '0;
    for (int c = 0; c < N_CHAN; c++) begin
      ingress_state |= state[c] & {STATE_W{ingress_select[c]}};
      grant_state   |= state[c] & {STATE_W{grant_select[c]}};
      status_state  |= state[c] & {STATE_W{status_channel == CHAN_W'(c)}};
    end
  end

  assign {ingress_active, ingress_primed, ingress_segments, ingress_anchor,
          ingress_write_count, ingress_read_count} = ingress_state;
  assign {grant_active, grant_primed, grant_segments, grant_anchor,
          grant_write_count, grant_read_count}     = grant_state;
  assign {status_active, status_primed, status_segments, status_anchor,
          status_write_count, status_read_count}   = status_state;

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  open_apart_from_relink: assert property (@(posedge clk) disable iff (!rst_n)
    !(open_enable && ring_enable));

  open_apart_from_counts: assert property (@(posedge clk) disable iff (!rst_n)
    !(open_enable
      && ((write_count_enable && write_count_channel == open_channel)
       || (read_count_enable  && grant_select[open_channel]))));

endmodule
