// ======================================================================
// es_link_table.sv: next segment of every segment
// ======================================================================

module es_link_table
  import es_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,

  input  logic             path_write_enable,
  input  logic [SEG_W-1:0] path_write_segment,
  input  logic [SEG_W-1:0] path_write_next,
  input  logic             resize_write_enable,
  input  logic [SEG_W-1:0] resize_write_segment,
  input  logic [SEG_W-1:0] resize_write_next,

  input  logic [SEG_W-1:0] write_lookup,
  output logic [SEG_W-1:0] write_next,
  input  logic [SEG_W-1:0] read_lookup,
  output logic [SEG_W-1:0] read_next,
  input  logic [SEG_W-1:0] walk_lookup,
  output logic [SEG_W-1:0] walk_next
);

  logic [SEG_W-1:0] link [N_SEG];
  logic             write_enable;
  logic [SEG_W-1:0] write_segment;
  logic [SEG_W-1:0] write_value;

  // ------------------------------------------------------------------
  // One write port, shared by the write path and the resize unit
  // ------------------------------------------------------------------
  assign write_enable  = path_write_enable || resize_write_enable;
  assign write_segment = resize_write_enable ? resize_write_segment : path_write_segment;
  assign write_value   = resize_write_enable ? resize_write_next    : path_write_next;

  for (genvar s = 0; s < N_SEG; s++) begin : g_entry
    logic             gated_clk;
    logic [SEG_W-1:0] next;

    es_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && write_segment == SEG_W'(s)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      next <= write_value;
    end

    assign link[s] = next;
  end

  // ------------------------------------------------------------------
  // Read ports
  // ------------------------------------------------------------------
  assign write_next = link[write_lookup];
  assign read_next  = link[read_lookup];
  assign walk_next  = link[walk_lookup];

endmodule
