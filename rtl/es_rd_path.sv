// ======================================================================
// es_rd_path.sv: grant pipeline, G1 to G5
// ======================================================================

module es_rd_path
  import es_pkg::*;
#(
  localparam int FILL_W       = $clog2(N_SLOT * SEG_WORDS + 1),
  localparam int SEGMENTS_W   = $clog2(N_SLOT + 1),
  localparam int OFFSET_W     = $clog2(SEG_WORDS),
  localparam int SEG_PER_PAIR = N_SEG / N_PAIR,
  localparam int ROW_W        = $clog2(SEG_PER_PAIR * SEG_WORDS),
  localparam int PAIR_W       = $clog2(N_PAIR),
  localparam int CONTEXT_W    = RATE_W + ACC_W + OFFSET_W + SEG_W
)
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            gnt_valid,
  input  logic [SLOT_W-1:0]               gnt_slot,

  output logic [SLOT_W-1:0]               map_slot,
  input  logic                            map_valid,
  input  logic [CHAN_W-1:0]               map_channel,

  output logic                            context_read_enable,
  output logic [CHAN_W-1:0]               context_read_channel,
  input  logic [CONTEXT_W-1:0]            context_read_data,
  output logic                            context_write_enable,
  output logic [CHAN_W-1:0]               context_write_channel,
  output logic [CONTEXT_W-1:0]            context_write_data,

  output logic [N_PAIR-1:0]               data_read_enable,
  output logic [ROW_W-1:0]                data_read_row,
  input  logic [N_PAIR-1:0][WORD_W-1:0]   data_read_word,

  output logic [N_CHAN-1:0]               state_select,
  input  logic                            state_active,
  input  logic                            state_primed,
  input  logic [SEGMENTS_W-1:0]           state_segments,
  input  logic [SEG_W-1:0]                state_anchor,
  input  logic [FILL_W-1:0]               state_write_count,
  input  logic [FILL_W-1:0]               state_read_count,

  output logic                            count_enable,
  output logic [FILL_W-1:0]               count_value,
  output logic                            prime_enable,

  output logic [SEG_W-1:0]                link_lookup,
  input  logic [SEG_W-1:0]                link_next,

  input  logic [CHAN_W-1:0]               resize_channel,
  input  logic                            resize_rate_enable,
  input  logic [RATE_W-1:0]               resize_rate,
  input  logic                            resize_shrink,

  output logic                            underflow,
  output logic                            drain_seen,

  output logic                            egr_valid,
  output logic [WORD_W-1:0]               egr_data
);

  typedef struct packed {
    logic [RATE_W-1:0]   increment;
    logic [ACC_W-1:0]    accumulator;
    logic [OFFSET_W-1:0] offset;
    logic [SEG_W-1:0]    segment;
  } context_t;

  localparam logic [OFFSET_W-1:0] LAST_OFFSET = OFFSET_W'(SEG_WORDS - 1);

  // ------------------------------------------------------------------
  // Rate loop
  // ------------------------------------------------------------------
  // increment = clamp(nominal + 8192 * (fill - target), 0, 65536)
  localparam int ERROR_W = FILL_W + 1;
  localparam int SUM_W   = ERROR_W + LOOP_GAIN_SHIFT + 1;

  function automatic logic [RATE_W-1:0] loop_increment(
    input logic [FILL_W-1:0] level,
    input logic [FILL_W-1:0] target,
    input logic [RATE_W-1:0] nominal
  );
    logic signed [ERROR_W-1:0] error;
    logic signed [SUM_W-1:0]   sum;
    error = $signed({1'b0, level}) - $signed({1'b0, target});
    sum   = $signed(SUM_W'(nominal)) + ($signed(SUM_W'(error)) <<< LOOP_GAIN_SHIFT);
    if (sum < 0) begin
      return '0;
    end else if (sum > $signed(SUM_W'(RATE_ONE))) begin
      return RATE_ONE;
    end else begin
      return RATE_W'(sum);
    end
  endfunction

  // ------------------------------------------------------------------
  // G1: input register
  // ------------------------------------------------------------------
  logic                g2_valid;
  logic [SLOT_W-1:0]   g2_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g2_valid <= 1'b0;
    end else begin
      g2_valid <= gnt_valid;
    end
  end

  always_ff @(posedge clk) begin
    g2_slot <= gnt_slot;
  end

  // ------------------------------------------------------------------
  // G2: slot map look-up, context read address
  // ------------------------------------------------------------------
  logic                g2_hit;
  logic                g3_valid;
  logic                g3_same;
  logic                g3_resize;
  logic [CHAN_W-1:0]   g3_channel;
  logic [N_CHAN-1:0]   g3_select;

  assign map_slot             = g2_slot;
  assign g2_hit               = g2_valid && map_valid;
  assign context_read_enable  = g2_hit;
  assign context_read_channel = map_channel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g3_valid <= 1'b0;
      g3_same  <= 1'b0;
    end else begin
      g3_valid <= g2_hit;
      g3_same  <= g2_hit && g3_valid && map_channel == g3_channel;
    end
  end

  always_ff @(posedge clk) begin
    g3_channel <= map_channel;
    g3_resize  <= map_channel == resize_channel;
  end

  for (genvar c = 0; c < N_CHAN; c++) begin : g_select
    always_ff @(posedge clk) begin
      g3_select[c] <= map_channel == CHAN_W'(c);
    end
  end

  // ------------------------------------------------------------------
  // G3: context, accumulator and decision
  // ------------------------------------------------------------------
  context_t            bypass_context;
  context_t            stored_context;
  context_t            stored_next;
  context_t            context_next;
  logic [ACC_W:0]      sum;
  logic                carry;
  logic [FILL_W-1:0]   fill;
  logic [FILL_W-1:0]   target;
  logic [RATE_W-1:0]   nominal;
  logic                due;
  logic                take;
  logic [RATE_W-1:0]   increment_kept;
  logic [RATE_W-1:0]   increment_taken;

  assign state_select   = g3_select;
  assign stored_context = g3_same ? bypass_context : context_t'(context_read_data);

  assign sum    = (ACC_W+1)'(stored_context.accumulator) + (ACC_W+1)'(stored_context.increment);
  assign carry  = sum[ACC_W];
  assign fill   = state_write_count - state_read_count;
  assign target = FILL_W'(state_segments) * FILL_W'(SEG_WORDS / 2)
                - (g3_resize && resize_shrink ? FILL_W'(SEG_WORDS / 2) : '0);

  assign nominal = g3_resize && resize_rate_enable ? resize_rate : RATE_ONE;

  assign due       = g3_valid && state_active && state_primed && carry;
  assign take      = due && fill != '0;
  assign underflow = due && fill == '0;

  // Both increments are formed from the fill alone and the decision
  // picks one, which keeps the loop out of the accumulator's path.
  assign increment_kept  = loop_increment(fill, target, nominal);
  assign increment_taken = loop_increment(fill - 1'b1, target, nominal);

  assign prime_enable = g3_valid && state_active && !state_primed && fill >= target;
  assign drain_seen   = g3_valid && state_active && g3_resize && fill <= target;

  assign count_enable = take;
  assign count_value  = state_read_count + 1'b1;

  // ------------------------------------------------------------------
  // G3: pointer advance, write-back and data memory read
  // ------------------------------------------------------------------
  logic                last_word;

  assign last_word   = stored_context.offset == LAST_OFFSET;
  assign link_lookup = stored_context.segment;

  always_comb begin
    stored_next             = stored_context;
    stored_next.accumulator = sum[ACC_W-1:0];
    stored_next.increment   = take ? increment_taken : increment_kept;
    if (take) begin
      stored_next.offset = stored_context.offset + 1'b1;
      if (last_word) begin
        stored_next.segment = link_next;
      end
    end
  end

  // An unprimed channel has not yet read, so its reader stands at the
  // anchor with a clear accumulator, whatever the memory holds.
  assign context_next = state_primed ? stored_next
                                     : '{increment: increment_kept, accumulator: '0, offset: '0, segment: state_anchor};

  assign context_write_enable  = g3_valid;
  assign context_write_channel = g3_channel;
  assign context_write_data    = context_next;

  always_ff @(posedge clk) begin
    bypass_context <= context_next;
  end

  for (genvar p = 0; p < N_PAIR; p++) begin : g_pair
    assign data_read_enable[p] = take && stored_context.segment / SEG_W'(SEG_PER_PAIR) == SEG_W'(p);
  end

  assign data_read_row = {(ROW_W-OFFSET_W)'(stored_context.segment % SEG_W'(SEG_PER_PAIR)), stored_context.offset};

  // ------------------------------------------------------------------
  // G4: pair select into the output register
  // ------------------------------------------------------------------
  logic                g4_valid;
  logic [PAIR_W-1:0]   g4_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g4_valid <= 1'b0;
    end else begin
      g4_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    g4_pair <= PAIR_W'(stored_context.segment / SEG_W'(SEG_PER_PAIR));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_valid <= 1'b0;
    end else begin
      egr_valid <= g4_valid;
    end
  end

  // The word is forced to zero with the valid, so it needs no reset.
  always_ff @(posedge clk) begin
    egr_data <= g4_valid ? data_read_word[g4_pair] : '0;
  end

endmodule
