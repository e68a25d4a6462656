// ======================================================================
// es_wr_path.sv: ingress pipeline, W1 to W4
// ======================================================================

module es_wr_path
  import es_pkg::*;
#(
  localparam int FILL_W       = $clog2(N_SLOT * SEG_WORDS + 1),
  localparam int SEGMENTS_W   = $clog2(N_SLOT + 1),
  localparam int OFFSET_W     = $clog2(SEG_WORDS),
  localparam int SEG_PER_PAIR = N_SEG / N_PAIR,
  localparam int ROW_W        = $clog2(SEG_PER_PAIR * SEG_WORDS),
  localparam int CONTEXT_W    = 2 * SEG_W + OFFSET_W
)
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  ing_valid,
  input  logic [SLOT_W-1:0]     ing_slot,
  input  logic [WORD_W-1:0]     ing_data,

  output logic [SLOT_W-1:0]     map_slot,
  input  logic                  map_valid,
  input  logic [CHAN_W-1:0]     map_channel,

  output logic                  context_read_enable,
  output logic [CHAN_W-1:0]     context_read_channel,
  input  logic [CONTEXT_W-1:0]  context_read_data,
  output logic                  context_write_enable,
  output logic [CHAN_W-1:0]     context_write_channel,
  output logic [CONTEXT_W-1:0]  context_write_data,

  output logic [N_PAIR-1:0]     data_write_enable,
  output logic [ROW_W-1:0]      data_write_row,
  output logic [WORD_W-1:0]     data_write_word,

  output logic [N_CHAN-1:0]     state_select,
  input  logic                  state_active,
  input  logic                  state_primed,
  input  logic [SEGMENTS_W-1:0] state_segments,
  input  logic [SEG_W-1:0]      state_anchor,
  input  logic [FILL_W-1:0]     state_write_count,
  input  logic [FILL_W-1:0]     state_read_count,

  output logic                  count_enable,
  output logic [CHAN_W-1:0]     count_channel,
  output logic [FILL_W-1:0]     count_value,

  output logic                  ring_enable,
  output logic [SEGMENTS_W-1:0] ring_segments,
  output logic [SEG_W-1:0]      ring_anchor,

  output logic [SEG_W-1:0]      link_lookup,
  input  logic [SEG_W-1:0]      link_next,
  output logic                  link_write_enable,
  output logic [SEG_W-1:0]      link_write_segment,
  output logic [SEG_W-1:0]      link_write_next,

  input  logic [CHAN_W-1:0]     resize_channel,
  input  logic                  insert_pending,
  input  logic [SEG_W-1:0]      insert_segment,
  input  logic                  remove_pending,
  output logic                  insert_done,
  output logic                  remove_done,
  output logic [SEG_W-1:0]      removed_segment,

  output logic                  overflow
);

  typedef struct packed {
    logic [SEG_W-1:0]    next;
    logic [OFFSET_W-1:0] offset;
    logic [SEG_W-1:0]    segment;
  } context_t;

  localparam logic [OFFSET_W-1:0] LAST_OFFSET = OFFSET_W'(SEG_WORDS - 1);

  // ------------------------------------------------------------------
  // W1: input register
  // ------------------------------------------------------------------
  logic                w2_valid;
  logic [SLOT_W-1:0]   w2_slot;
  logic [WORD_W-1:0]   w2_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w2_valid <= 1'b0;
    end else begin
      w2_valid <= ing_valid;
    end
  end

  always_ff @(posedge clk) begin
    w2_slot <= ing_slot;
    w2_data <= ing_data;
  end

  // ------------------------------------------------------------------
  // W2: slot map look-up, context read address
  // ------------------------------------------------------------------
  logic                w2_hit;
  logic                w3_valid;
  logic                w3_same;
  logic                w3_resize;
  logic [CHAN_W-1:0]   w3_channel;
  logic [N_CHAN-1:0]   w3_select;
  logic [WORD_W-1:0]   w3_data;

  assign map_slot             = w2_slot;
  assign w2_hit               = w2_valid && map_valid;
  assign context_read_enable  = w2_hit;
  assign context_read_channel = map_channel;

  // The bypass select compares this look-up with the channel in W3,
  // whose context write lands at the edge that captures this read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w3_valid <= 1'b0;
      w3_same  <= 1'b0;
    end else begin
      w3_valid <= w2_hit;
      w3_same  <= w2_hit && w3_valid && map_channel == w3_channel;
    end
  end

  always_ff @(posedge clk) begin
    w3_channel <= map_channel;
    w3_resize  <= map_channel == resize_channel;
    w3_data    <= w2_data;
  end

  // The channel state is read in W3 through a one-hot select, so that
  // the read keeps pace with the context memory.
  for (genvar c = 0; c < N_CHAN; c++) begin : g_select
    always_ff @(posedge clk) begin
      w3_select[c] <= map_channel == CHAN_W'(c);
    end
  end

  // ------------------------------------------------------------------
  // W3: context, bypass and overflow check
  // ------------------------------------------------------------------
  logic                w4_valid;
  logic                w4_hit;
  logic                fresh;
  context_t            bypass_context;
  context_t            stored_context;
  context_t            stored_next;
  context_t            context_next;
  logic [SEG_W-1:0]    segment;
  logic [OFFSET_W-1:0] offset;
  logic [FILL_W-1:0]   held;
  logic [FILL_W-1:0]   ring_words;
  logic                full;
  logic                room;
  logic                accept;

  assign state_select   = w3_select;
  assign w4_hit         = w3_same && w4_valid;
  assign stored_context = w3_same ? bypass_context : context_t'(context_read_data);

  // A channel that has taken no word since its open is a one-segment ring
  // and starts at its anchor, whatever the memory holds. The choice is
  // made after the link look-up, which keeps the state read off that path.
  assign fresh   = !state_primed && state_write_count == '0 && !w4_hit;
  assign segment = fresh ? state_anchor : stored_context.segment;
  assign offset  = fresh ? '0           : stored_context.offset;

  assign held       = state_write_count - state_read_count + FILL_W'(w4_hit);
  assign ring_words = FILL_W'(state_segments) * FILL_W'(SEG_WORDS);
  assign full       = held >= ring_words;
  assign room       = (FILL_W+1)'(held) + (FILL_W+1)'(SEG_WORDS + 1) <= (FILL_W+1)'(ring_words);
  assign accept     = w3_valid && state_active && !full;
  assign overflow   = w3_valid && state_active && full;

  // ------------------------------------------------------------------
  // W3: data memory write
  // ------------------------------------------------------------------
  for (genvar p = 0; p < N_PAIR; p++) begin : g_pair
    assign data_write_enable[p] = accept && segment / SEG_W'(SEG_PER_PAIR) == SEG_W'(p);
  end

  assign data_write_row  = {(ROW_W-OFFSET_W)'(segment % SEG_W'(SEG_PER_PAIR)), offset};
  assign data_write_word = w3_data;

  // ------------------------------------------------------------------
  // W3: pointer advance and relink
  // ------------------------------------------------------------------
  // The context keeps the successor of its segment, refreshed from the
  // link table on every word before the last, so a crossing needs no
  // look-up and a removal needs one (the successor of the successor).
  logic                last_word;
  logic                crossing;
  logic                insert;
  logic                remove;

  assign last_word   = stored_context.offset == LAST_OFFSET;
  assign link_lookup = last_word ? stored_context.next : stored_context.segment;
  assign crossing    = accept && last_word && !fresh;
  assign insert      = crossing && w3_resize && insert_pending;
  assign remove      = crossing && w3_resize && remove_pending && room;

  always_comb begin
    stored_next        = stored_context;
    stored_next.offset = accept ? stored_context.offset + 1'b1 : stored_context.offset;
    if (!last_word) begin
      stored_next.next = link_next;
    end
    if (crossing) begin
      stored_next.segment = insert ? insert_segment :
                            remove ? link_next      :
                                     stored_context.next;
    end
  end

  assign context_next = fresh ? '{next: state_anchor, offset: OFFSET_W'(accept), segment: state_anchor}
                              : stored_next;

  assign context_write_enable  = w3_valid;
  assign context_write_channel = w3_channel;
  assign context_write_data    = context_next;

  always_ff @(posedge clk) begin
    bypass_context <= context_next;
  end

  // ------------------------------------------------------------------
  // Link table and ring update
  // ------------------------------------------------------------------
  // An insert writes A -> S at its crossing and S -> B one cycle later,
  // through the table's single write port. The writer reads S's link only
  // at S's own end, some words later.
  logic                follow_valid;
  logic [SEG_W-1:0]    follow_segment;
  logic [SEG_W-1:0]    follow_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      follow_valid <= 1'b0;
    end else begin
      follow_valid <= insert;
    end
  end

  always_ff @(posedge clk) begin
    follow_segment <= insert_segment;
    follow_next    <= stored_context.next;
  end

  assign link_write_enable  = insert || remove || follow_valid;
  assign link_write_segment = follow_valid ? follow_segment : stored_context.segment;
  assign link_write_next    = follow_valid ? follow_next    :
                              insert       ? insert_segment :
                                             link_next;

  assign ring_enable   = insert || remove;
  assign ring_segments = insert ? state_segments + 1'b1 : state_segments - 1'b1;
  assign ring_anchor   = remove && state_anchor == stored_context.next ? link_next : state_anchor;

  assign insert_done     = insert;
  assign remove_done     = remove;
  assign removed_segment = stored_context.next;

  // ------------------------------------------------------------------
  // W4: write count
  // ------------------------------------------------------------------
  logic [CHAN_W-1:0]   w4_channel;
  logic [FILL_W-1:0]   w4_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w4_valid <= 1'b0;
    end else begin
      w4_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    w4_channel <= w3_channel;
    w4_count   <= state_write_count + FILL_W'(w4_hit) + 1'b1;
  end

  assign count_enable  = w4_valid;
  assign count_channel = w4_channel;
  assign count_value   = w4_count;

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  follow_write_alone: assert property (@(posedge clk) disable iff (!rst_n)
    !(follow_valid && (insert || remove)));

  inserted_segment_outside_ring: assert property (@(posedge clk) disable iff (!rst_n)
    !(insert && (insert_segment == stored_context.segment || insert_segment == stored_context.next)));

  removal_keeps_a_segment: assert property (@(posedge clk) disable iff (!rst_n)
    !(remove && stored_context.next == stored_context.segment));

endmodule
