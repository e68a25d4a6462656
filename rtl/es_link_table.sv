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

  localparam int GROUP = 8;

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

  // One gate per group of eight entries, each entry with its own load
  // enable, keeps the gated clocks few.
  for (genvar g = 0; g < N_SEG / GROUP; g++) begin : g_group
    logic gated_clk;

    es_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && write_segment[SEG_W-1:3] == (SEG_W-3)'(g)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    for (genvar e = 0; e < GROUP; e++) begin : g_entry
      logic [SEG_W-1:0] next;

      always_ff @(posedge gated_clk) begin
        if (write_segment[2:0] == 3'(e)) begin
          next <= write_value;
        end
      end

      assign link[g*GROUP+e] = next;
    end
  end

  // ------------------------------------------------------------------
  // Read ports
  // ------------------------------------------------------------------
  assign write_next = link[write_lookup];
  assign read_next  = link[read_lookup];
  assign walk_next  = link[walk_lookup];

endmodule
