// ======================================================================
// free_list_equivalence.sv: grade's free list against release 1.2's
// ======================================================================

module free_list_equivalence
  import es_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic             scan_en,
  input logic             seg_req,
  input logic             seg_ret,
  input logic [SEG_W-1:0] seg_ret_id
);

  logic             grade_seg_empty;
  logic             grade_seg_gnt;
  logic [SEG_W-1:0] grade_seg_gnt_id;
  logic [7:0]       grade_free_count;
  logic             release_seg_empty;
  logic             release_seg_gnt;
  logic [SEG_W-1:0] release_seg_gnt_id;
  logic [7:0]       release_free_count;
  logic             registers_match;
  logic             summaries_match;

  free_list_pair u_pair (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .seg_req            (seg_req),
    .seg_ret            (seg_ret),
    .seg_ret_id         (seg_ret_id),
    .grade_seg_empty    (grade_seg_empty),
    .grade_seg_gnt      (grade_seg_gnt),
    .grade_seg_gnt_id   (grade_seg_gnt_id),
    .grade_free_count   (grade_free_count),
    .release_seg_empty  (release_seg_empty),
    .release_seg_gnt    (release_seg_gnt),
    .release_seg_gnt_id (release_seg_gnt_id),
    .release_free_count (release_free_count),
    .registers_match    (registers_match),
    .summaries_match    (summaries_match)
  );

  // ------------------------------------------------------------------
  // Reset window
  // ------------------------------------------------------------------
  // Every register of both lists starts at any value. Only the cycle
  // count starts at zero, to mark the first two cycles.
  logic [1:0] cycle_count;
  logic       out_of_reset;
  logic       gnt_id_loaded;

  initial begin
    cycle_count   = 2'd0;
    gnt_id_loaded = 1'b0;
  end

  assign out_of_reset = cycle_count == 2'd2;

  always_ff @(posedge clk) begin
    if (!out_of_reset) begin
      cycle_count <= cycle_count + 2'd1;
    end
  end

  always_comb begin
    if (!out_of_reset) begin
      reset_first_cycles: assume (!rst_n);
    end
  end

  // seg_gnt_id is not reset in either version, so it holds each copy's
  // power-up value until the first grant loads it.
  always_ff @(posedge clk) begin
    if (out_of_reset && release_seg_gnt) begin
      gnt_id_loaded <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------
  always_comb begin
    if (out_of_reset) begin
      seg_empty_equal: assert (grade_seg_empty == release_seg_empty);
      seg_gnt_equal: assert (grade_seg_gnt == release_seg_gnt);
      free_count_equal: assert (grade_free_count == release_free_count);
      if (release_seg_gnt || gnt_id_loaded) begin
        seg_gnt_id_equal: assert (grade_seg_gnt_id == release_seg_gnt_id);
      end
    end
  end

  // ------------------------------------------------------------------
  // Invariants for induction
  // ------------------------------------------------------------------
  // Asserted, not assumed, so they are proved with the outputs. The
  // summaries are the RTL's summaries_match in other words.
  always_comb begin
    if (out_of_reset) begin
      registers_equal: assert (registers_match);
      summaries_current: assert (summaries_match);
    end
  end

endmodule
