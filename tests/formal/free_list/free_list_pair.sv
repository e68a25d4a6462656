// ======================================================================
// free_list_pair.sv: both free lists side by side for the proof
// ======================================================================

// An assertion written in this module would be dropped without notice.
// The module is read together with both lists with assertions ignored,
// because the front end cannot read the lists' own implications, so the
// properties stand in free_list_equivalence.sv.
module free_list_pair
  import es_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             seg_req,
  input  logic             seg_ret,
  input  logic [SEG_W-1:0] seg_ret_id,

  output logic             grade_seg_empty,
  output logic             grade_seg_gnt,
  output logic [SEG_W-1:0] grade_seg_gnt_id,
  output logic [7:0]       grade_free_count,
  output logic             release_seg_empty,
  output logic             release_seg_gnt,
  output logic [SEG_W-1:0] release_seg_gnt_id,
  output logic [7:0]       release_free_count,

  output logic             registers_match,
  output logic             summaries_match
);

  localparam int GROUP   = 8;
  localparam int N_GROUP = N_SEG / GROUP;
  localparam int GROUP_W = $clog2(GROUP);

  // ------------------------------------------------------------------
  // The grade's list and release 1.2's
  // ------------------------------------------------------------------
  es_free_list u_grade (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .seg_req    (seg_req),
    .seg_empty  (grade_seg_empty),
    .seg_gnt    (grade_seg_gnt),
    .seg_gnt_id (grade_seg_gnt_id),
    .seg_ret    (seg_ret),
    .seg_ret_id (seg_ret_id),
    .free_count (grade_free_count)
  );

  es_free_list_1_2 u_release (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .seg_req    (seg_req),
    .seg_empty  (release_seg_empty),
    .seg_gnt    (release_seg_gnt),
    .seg_gnt_id (release_seg_gnt_id),
    .seg_ret    (seg_ret),
    .seg_ret_id (seg_ret_id),
    .free_count (release_free_count)
  );

  // ------------------------------------------------------------------
  // Registers of both versions
  // ------------------------------------------------------------------
  // seg_gnt_id has no reset in either version, so it is left to the
  // properties, which compare it once a grant has loaded it.
  assign registers_match = u_grade.req_q == u_release.req_q
                        && u_grade.ret_q == u_release.ret_q
                        && u_grade.ret_id_q == u_release.ret_id_q
                        && u_grade.wait_drop == u_release.wait_drop
                        && u_grade.free_map == u_release.free_map
                        && u_grade.start == u_release.start
                        && u_grade.chosen_q == u_release.chosen_q
                        && u_grade.any_free_q == u_release.any_free_q;

  // ------------------------------------------------------------------
  // Group summaries of the grade's map and start
  // ------------------------------------------------------------------
  // Written apart from the RTL's search loop. The first free segment is
  // the set bit with no set bit below it, and zero in a group with none
  // free, as the summaries hold it.
  function automatic logic is_lowest_set(input logic [GROUP-1:0] bits, input logic [GROUP_W-1:0] index);
    if (bits == '0) begin
      is_lowest_set = index == '0;
    end else begin
      is_lowest_set = bits[index] && (bits & ((GROUP'(1) << index) - GROUP'(1))) == '0;
    end
  endfunction

  logic [GROUP-1:0]         group_bits;
  logic [SEG_W-GROUP_W-1:0] start_group;
  logic [GROUP-1:0]         start_bits;

  always_comb begin
    summaries_match = 1'b1;
    for (int g = 0; g < N_GROUP; g++) begin
      group_bits = u_grade.free_map[g*GROUP +: GROUP];
      if (u_grade.group_any[g] != (group_bits != '0)) begin
        summaries_match = 1'b0;
      end
      if (!is_lowest_set(group_bits, u_grade.group_first[g])) begin
        summaries_match = 1'b0;
      end
      if (u_grade.group_after[g] != (g > int'(u_grade.start[SEG_W-1:GROUP_W]))) begin
        summaries_match = 1'b0;
      end
    end

    start_group = u_grade.start[SEG_W-1:GROUP_W];
    start_bits  = u_grade.free_map[start_group*GROUP +: GROUP]
                & ~((GROUP'(1) << u_grade.start[GROUP_W-1:0]) - GROUP'(1));
    if (u_grade.start_any != (start_bits != '0)) begin
      summaries_match = 1'b0;
    end
    if (!is_lowest_set(start_bits, u_grade.start_first)) begin
      summaries_match = 1'b0;
    end
  end

endmodule
