// ======================================================================
// es_port.sv: elastic-store partition of one port
// ======================================================================

module es_port
  import es_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                ing_valid,
  input  logic [SLOT_W-1:0]   ing_slot,
  input  logic [WORD_W-1:0]   ing_data,
  input  logic                gnt_valid,
  input  logic [SLOT_W-1:0]   gnt_slot,
  output logic                egr_valid,
  output logic [WORD_W-1:0]   egr_data,

  input  logic                mf_start,
  input  logic                map_arm,
  output logic                map_ready,
  output logic                irq,

  input  logic                cfg_req,
  input  logic                cfg_write,
  input  logic [9:0]          cfg_addr,
  input  logic [31:0]         cfg_wdata,
  output logic                cfg_ack,
  output logic                cfg_err,
  output logic [31:0]         cfg_rdata,

  output logic                seg_req,
  input  logic                seg_empty,
  input  logic                seg_gnt,
  input  logic [SEG_W-1:0]    seg_gnt_id,
  output logic                seg_ret,
  output logic [SEG_W-1:0]    seg_ret_id,

  input  logic                scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                test_mode,
  input  logic [1:0]          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]          scan_out
);

  localparam int FILL_W        = $clog2(N_SLOT * SEG_WORDS + 1);
  localparam int SEGMENTS_W    = $clog2(N_SLOT + 1);
  localparam int OFFSET_W      = $clog2(SEG_WORDS);
  localparam int ROW_W         = $clog2(N_SEG / N_PAIR * SEG_WORDS);
  localparam int ENTRY_W       = CHAN_W + 1;
  localparam int WR_CONTEXT_W  = 2 * SEG_W + OFFSET_W;
  localparam int RD_CONTEXT_W  = RATE_W + ACC_W + OFFSET_W + SEG_W;
  localparam int MEMORY_W      = 64;

  // Chains are stitched in the layout flow.
  assign scan_out = '0;

  // ------------------------------------------------------------------
  // Reset register
  // ------------------------------------------------------------------
  // The top's reset reaches all eight partitions, so it is registered here
  // once, like every other signal port, before it fans out. Its assertion
  // clears the register at once, so the partition is in reset before its
  // first clock edge; the release is taken on the clock.
  logic reset_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_n <= 1'b0;
    end else begin
      reset_n <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Nets
  // ------------------------------------------------------------------
  logic                          switch_now;

  logic [SLOT_W-1:0]             ing_map_slot;
  logic                          ing_map_valid;
  logic [CHAN_W-1:0]             ing_map_channel;
  logic [SLOT_W-1:0]             gnt_map_slot;
  logic                          gnt_map_valid;
  logic [CHAN_W-1:0]             gnt_map_channel;
  logic                          ing_map_write;
  logic                          gnt_map_write;
  logic [SLOT_W-1:0]             map_write_slot;
  logic [ENTRY_W-1:0]            map_write_entry;
  logic [SLOT_W-1:0]             map_read_slot;
  logic                          map_read_active;
  logic [ENTRY_W-1:0]            ing_map_entry;
  logic [ENTRY_W-1:0]            gnt_map_entry;

  logic                          wr_ctx_read_enable;
  logic [CHAN_W-1:0]             wr_ctx_read_channel;
  // verilator lint_off UNUSEDSIGNAL
  logic [MEMORY_W-1:0]           wr_ctx_read_data;
  logic [MEMORY_W-1:0]           rd_ctx_read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic                          wr_ctx_write_enable;
  logic [CHAN_W-1:0]             wr_ctx_write_channel;
  logic [WR_CONTEXT_W-1:0]       wr_ctx_write_data;
  logic                          rd_ctx_read_enable;
  logic [CHAN_W-1:0]             rd_ctx_read_channel;
  logic                          rd_ctx_write_enable;
  logic [CHAN_W-1:0]             rd_ctx_write_channel;
  logic [RD_CONTEXT_W-1:0]       rd_ctx_write_data;

  logic [N_PAIR-1:0]             data_write_enable;
  logic [ROW_W-1:0]              data_write_row;
  logic [WORD_W-1:0]             data_write_word;
  logic [N_PAIR-1:0]             data_read_enable;
  logic [ROW_W-1:0]              data_read_row;
  logic [N_PAIR-1:0][WORD_W-1:0] data_read_word;

  logic [N_CHAN-1:0]             ingress_select;
  logic                          ingress_active;
  logic                          ingress_primed;
  logic [SEGMENTS_W-1:0]         ingress_segments;
  logic [SEG_W-1:0]              ingress_anchor;
  logic [FILL_W-1:0]             ingress_write_count;
  logic [FILL_W-1:0]             ingress_read_count;
  logic [N_CHAN-1:0]             grant_select;
  logic                          grant_active;
  logic                          grant_primed;
  logic [SEGMENTS_W-1:0]         grant_segments;
  logic [SEG_W-1:0]              grant_anchor;
  logic [FILL_W-1:0]             grant_write_count;
  logic [FILL_W-1:0]             grant_read_count;
  logic [CHAN_W-1:0]             status_channel;
  logic                          status_active;
  logic                          status_primed;
  logic [SEGMENTS_W-1:0]         status_segments;
  logic [SEG_W-1:0]              status_anchor;
  logic [FILL_W-1:0]             status_write_count;
  logic [FILL_W-1:0]             status_read_count;

  logic                          write_count_enable;
  logic [CHAN_W-1:0]             write_count_channel;
  logic [FILL_W-1:0]             write_count_value;
  logic                          read_count_enable;
  logic [FILL_W-1:0]             read_count_value;
  logic                          prime_enable;
  logic                          ring_enable;
  logic [SEGMENTS_W-1:0]         ring_segments;
  logic [SEG_W-1:0]              ring_anchor;
  logic                          open_enable;
  logic [SEG_W-1:0]              open_anchor;
  logic                          close_enable;

  logic [SEG_W-1:0]              write_lookup;
  logic [SEG_W-1:0]              write_next;
  logic [SEG_W-1:0]              read_lookup;
  logic [SEG_W-1:0]              read_next;
  logic [SEG_W-1:0]              walk_lookup;
  logic [SEG_W-1:0]              walk_next;
  logic                          path_link_write;
  logic [SEG_W-1:0]              path_link_segment;
  logic [SEG_W-1:0]              path_link_next;
  logic                          resize_link_write;
  logic [SEG_W-1:0]              resize_link_segment;

  logic [CHAN_W-1:0]             resize_channel;
  logic                          insert_pending;
  logic [SEG_W-1:0]              insert_segment;
  logic                          remove_pending;
  logic                          insert_done;
  logic                          remove_done;
  logic [SEG_W-1:0]              removed_segment;
  logic                          rate_enable;
  logic [RATE_W-1:0]             rate;
  logic                          shrink;
  logic                          drain_seen;
  logic                          overflow;
  logic                          underflow;

  logic                          armed;
  logic                          command_pending;
  logic                          command_valid;
  logic [2:0]                    command_op;
  logic [CHAN_W-1:0]             command_channel;
  logic [RATE_W-1:0]             ramp_start;
  logic [STEP_W-1:0]             ramp_step;
  logic [7:0]                    ramp_count;
  logic [15:0]                   ramp_interval;
  logic [3:0]                    resize_phase;
  logic [2:0]                    resize_error;
  logic                          done_event;
  logic                          refused_event;
  logic                          ready_event;

  // ------------------------------------------------------------------
  // Data memories
  // ------------------------------------------------------------------
  es_sram_1r1w u_data0 (
    .clk     (clk),
    .rd_en   (data_read_enable[0]),
    .rd_addr (data_read_row),
    .rd_data (data_read_word[0][63:0]),
    .wr_en   (data_write_enable[0]),
    .wr_addr (data_write_row),
    .wr_data (data_write_word[63:0])
  );

  es_sram_1r1w u_data1 (
    .clk     (clk),
    .rd_en   (data_read_enable[0]),
    .rd_addr (data_read_row),
    .rd_data (data_read_word[0][127:64]),
    .wr_en   (data_write_enable[0]),
    .wr_addr (data_write_row),
    .wr_data (data_write_word[127:64])
  );

  es_sram_1r1w u_data2 (
    .clk     (clk),
    .rd_en   (data_read_enable[1]),
    .rd_addr (data_read_row),
    .rd_data (data_read_word[1][63:0]),
    .wr_en   (data_write_enable[1]),
    .wr_addr (data_write_row),
    .wr_data (data_write_word[63:0])
  );

  es_sram_1r1w u_data3 (
    .clk     (clk),
    .rd_en   (data_read_enable[1]),
    .rd_addr (data_read_row),
    .rd_data (data_read_word[1][127:64]),
    .wr_en   (data_write_enable[1]),
    .wr_addr (data_write_row),
    .wr_data (data_write_word[127:64])
  );

  es_sram_1r1w u_data4 (
    .clk     (clk),
    .rd_en   (data_read_enable[2]),
    .rd_addr (data_read_row),
    .rd_data (data_read_word[2][63:0]),
    .wr_en   (data_write_enable[2]),
    .wr_addr (data_write_row),
    .wr_data (data_write_word[63:0])
  );

  es_sram_1r1w u_data5 (
    .clk     (clk),
    .rd_en   (data_read_enable[2]),
    .rd_addr (data_read_row),
    .rd_data (data_read_word[2][127:64]),
    .wr_en   (data_write_enable[2]),
    .wr_addr (data_write_row),
    .wr_data (data_write_word[127:64])
  );

  es_sram_1r1w u_data6 (
    .clk     (clk),
    .rd_en   (data_read_enable[3]),
    .rd_addr (data_read_row),
    .rd_data (data_read_word[3][63:0]),
    .wr_en   (data_write_enable[3]),
    .wr_addr (data_write_row),
    .wr_data (data_write_word[63:0])
  );

  es_sram_1r1w u_data7 (
    .clk     (clk),
    .rd_en   (data_read_enable[3]),
    .rd_addr (data_read_row),
    .rd_data (data_read_word[3][127:64]),
    .wr_en   (data_write_enable[3]),
    .wr_addr (data_write_row),
    .wr_data (data_write_word[127:64])
  );

  // ------------------------------------------------------------------
  // Context memories
  // ------------------------------------------------------------------
  es_sram_1r1w u_wr_ctx (
    .clk     (clk),
    .rd_en   (wr_ctx_read_enable),
    .rd_addr (wr_ctx_read_channel),
    .rd_data (wr_ctx_read_data),
    .wr_en   (wr_ctx_write_enable),
    .wr_addr (wr_ctx_write_channel),
    .wr_data (MEMORY_W'(wr_ctx_write_data))
  );

  es_sram_1r1w u_rd_ctx (
    .clk     (clk),
    .rd_en   (rd_ctx_read_enable),
    .rd_addr (rd_ctx_read_channel),
    .rd_data (rd_ctx_read_data),
    .wr_en   (rd_ctx_write_enable),
    .wr_addr (rd_ctx_write_channel),
    .wr_data (MEMORY_W'(rd_ctx_write_data))
  );

  // ------------------------------------------------------------------
  // Slot maps
  // ------------------------------------------------------------------
  es_slot_map u_ing_map (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .lookup_slot    (ing_map_slot),
    .switch_now     (switch_now),
    .lookup_valid   (ing_map_valid),
    .lookup_channel (ing_map_channel),
    .write_enable   (ing_map_write),
    .write_slot     (map_write_slot),
    .write_entry    (map_write_entry),
    .read_slot      (map_read_slot),
    .read_active    (map_read_active),
    .read_entry     (ing_map_entry)
  );

  es_slot_map u_gnt_map (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .lookup_slot    (gnt_map_slot),
    .switch_now     (switch_now),
    .lookup_valid   (gnt_map_valid),
    .lookup_channel (gnt_map_channel),
    .write_enable   (gnt_map_write),
    .write_slot     (map_write_slot),
    .write_entry    (map_write_entry),
    .read_slot      (map_read_slot),
    .read_active    (map_read_active),
    .read_entry     (gnt_map_entry)
  );

  // ------------------------------------------------------------------
  // Write path
  // ------------------------------------------------------------------
  es_wr_path u_wr_path (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .ing_valid             (ing_valid),
    .ing_slot              (ing_slot),
    .ing_data              (ing_data),
    .map_slot              (ing_map_slot),
    .map_valid             (ing_map_valid),
    .map_channel           (ing_map_channel),
    .context_read_enable   (wr_ctx_read_enable),
    .context_read_channel  (wr_ctx_read_channel),
    .context_read_data     (wr_ctx_read_data[WR_CONTEXT_W-1:0]),
    .context_write_enable  (wr_ctx_write_enable),
    .context_write_channel (wr_ctx_write_channel),
    .context_write_data    (wr_ctx_write_data),
    .data_write_enable     (data_write_enable),
    .data_write_row        (data_write_row),
    .data_write_word       (data_write_word),
    .state_select          (ingress_select),
    .state_active          (ingress_active),
    .state_primed          (ingress_primed),
    .state_segments        (ingress_segments),
    .state_anchor          (ingress_anchor),
    .state_write_count     (ingress_write_count),
    .state_read_count      (ingress_read_count),
    .count_enable          (write_count_enable),
    .count_channel         (write_count_channel),
    .count_value           (write_count_value),
    .ring_enable           (ring_enable),
    .ring_segments         (ring_segments),
    .ring_anchor           (ring_anchor),
    .link_lookup           (write_lookup),
    .link_next             (write_next),
    .link_write_enable     (path_link_write),
    .link_write_segment    (path_link_segment),
    .link_write_next       (path_link_next),
    .resize_channel        (resize_channel),
    .insert_pending        (insert_pending),
    .insert_segment        (insert_segment),
    .remove_pending        (remove_pending),
    .insert_done           (insert_done),
    .remove_done           (remove_done),
    .removed_segment       (removed_segment),
    .overflow              (overflow)
  );

  // ------------------------------------------------------------------
  // Grant path
  // ------------------------------------------------------------------
  es_rd_path u_rd_path (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .gnt_valid             (gnt_valid),
    .gnt_slot              (gnt_slot),
    .map_slot              (gnt_map_slot),
    .map_valid             (gnt_map_valid),
    .map_channel           (gnt_map_channel),
    .context_read_enable   (rd_ctx_read_enable),
    .context_read_channel  (rd_ctx_read_channel),
    .context_read_data     (rd_ctx_read_data[RD_CONTEXT_W-1:0]),
    .context_write_enable  (rd_ctx_write_enable),
    .context_write_channel (rd_ctx_write_channel),
    .context_write_data    (rd_ctx_write_data),
    .data_read_enable      (data_read_enable),
    .data_read_row         (data_read_row),
    .data_read_word        (data_read_word),
    .state_select          (grant_select),
    .state_active          (grant_active),
    .state_primed          (grant_primed),
    .state_segments        (grant_segments),
    .state_anchor          (grant_anchor),
    .state_write_count     (grant_write_count),
    .state_read_count      (grant_read_count),
    .count_enable          (read_count_enable),
    .count_value           (read_count_value),
    .prime_enable          (prime_enable),
    .link_lookup           (read_lookup),
    .link_next             (read_next),
    .resize_channel        (resize_channel),
    .resize_rate_enable    (rate_enable),
    .resize_rate           (rate),
    .resize_shrink         (shrink),
    .underflow             (underflow),
    .drain_seen            (drain_seen),
    .egr_valid             (egr_valid),
    .egr_data              (egr_data)
  );

  // ------------------------------------------------------------------
  // Link table
  // ------------------------------------------------------------------
  es_link_table u_link (
    .clk                  (clk),
    .scan_en              (scan_en),
    .path_write_enable    (path_link_write),
    .path_write_segment   (path_link_segment),
    .path_write_next      (path_link_next),
    .resize_write_enable  (resize_link_write),
    .resize_write_segment (resize_link_segment),
    .resize_write_next    (resize_link_segment),
    .write_lookup         (write_lookup),
    .write_next           (write_next),
    .read_lookup          (read_lookup),
    .read_next            (read_next),
    .walk_lookup          (walk_lookup),
    .walk_next            (walk_next)
  );

  // ------------------------------------------------------------------
  // Channel state
  // ------------------------------------------------------------------
  es_chan_state u_chan (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .ingress_select      (ingress_select),
    .ingress_active      (ingress_active),
    .ingress_primed      (ingress_primed),
    .ingress_segments    (ingress_segments),
    .ingress_anchor      (ingress_anchor),
    .ingress_write_count (ingress_write_count),
    .ingress_read_count  (ingress_read_count),
    .grant_select        (grant_select),
    .grant_active        (grant_active),
    .grant_primed        (grant_primed),
    .grant_segments      (grant_segments),
    .grant_anchor        (grant_anchor),
    .grant_write_count   (grant_write_count),
    .grant_read_count    (grant_read_count),
    .status_channel      (status_channel),
    .status_active       (status_active),
    .status_primed       (status_primed),
    .status_segments     (status_segments),
    .status_anchor       (status_anchor),
    .status_write_count  (status_write_count),
    .status_read_count   (status_read_count),
    .write_count_enable  (write_count_enable),
    .write_count_channel (write_count_channel),
    .write_count_value   (write_count_value),
    .read_count_enable   (read_count_enable),
    .read_count_value    (read_count_value),
    .prime_enable        (prime_enable),
    .ring_enable         (ring_enable),
    .ring_segments       (ring_segments),
    .ring_anchor         (ring_anchor),
    .open_enable         (open_enable),
    .open_channel        (resize_channel),
    .open_anchor         (open_anchor),
    .close_enable        (close_enable),
    .close_channel       (command_channel)
  );

  // ------------------------------------------------------------------
  // Resize unit
  // ------------------------------------------------------------------
  es_resize u_resize (
    .clk                (clk),
    .rst_n              (reset_n),
    .command_pending    (command_pending),
    .command_valid      (command_valid),
    .command_op         (command_op),
    .command_channel    (command_channel),
    .channel_active     (status_active),
    .channel_segments   (status_segments),
    .channel_anchor     (status_anchor),
    .ramp_start         (ramp_start),
    .ramp_step          (ramp_step),
    .ramp_count         (ramp_count),
    .ramp_interval      (ramp_interval),
    .armed              (armed),
    .switch_now         (switch_now),
    .seg_empty          (seg_empty),
    .seg_gnt            (seg_gnt),
    .seg_gnt_id         (seg_gnt_id),
    .seg_req            (seg_req),
    .seg_ret            (seg_ret),
    .seg_ret_id         (seg_ret_id),
    .walk_lookup        (walk_lookup),
    .walk_next          (walk_next),
    .link_write_enable  (resize_link_write),
    .link_write_segment (resize_link_segment),
    .open_enable        (open_enable),
    .open_anchor        (open_anchor),
    .close_enable       (close_enable),
    .channel            (resize_channel),
    .insert_pending     (insert_pending),
    .insert_segment     (insert_segment),
    .remove_pending     (remove_pending),
    .insert_done        (insert_done),
    .remove_done        (remove_done),
    .removed_segment    (removed_segment),
    .rate_enable        (rate_enable),
    .rate               (rate),
    .shrink             (shrink),
    .drain_seen         (drain_seen),
    .phase              (resize_phase),
    .ready              (map_ready),
    .error              (resize_error),
    .done_event         (done_event),
    .refused_event      (refused_event),
    .ready_event        (ready_event)
  );

  // ------------------------------------------------------------------
  // Registers and configuration bus
  // ------------------------------------------------------------------
  es_port_cfg u_cfg (
    .clk               (clk),
    .rst_n             (reset_n),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_err           (cfg_err),
    .cfg_rdata         (cfg_rdata),
    .mf_start          (mf_start),
    .map_arm           (map_arm),
    .armed             (armed),
    .switch_now        (switch_now),
    .ing_map_write     (ing_map_write),
    .gnt_map_write     (gnt_map_write),
    .map_write_slot    (map_write_slot),
    .map_write_entry   (map_write_entry),
    .map_read_slot     (map_read_slot),
    .map_read_active   (map_read_active),
    .ing_map_entry     (ing_map_entry),
    .gnt_map_entry     (gnt_map_entry),
    .state_channel     (status_channel),
    .state_active      (status_active),
    .state_primed      (status_primed),
    .state_segments    (status_segments),
    .state_write_count (status_write_count),
    .state_read_count  (status_read_count),
    .command_pending   (command_pending),
    .command_valid     (command_valid),
    .command_op        (command_op),
    .command_channel   (command_channel),
    .ramp_start        (ramp_start),
    .ramp_step         (ramp_step),
    .ramp_count        (ramp_count),
    .ramp_interval     (ramp_interval),
    .resize_phase      (resize_phase),
    .resize_ready      (map_ready),
    .resize_error      (resize_error),
    .resize_channel    (resize_channel),
    .done_event        (done_event),
    .refused_event     (refused_event),
    .ready_event       (ready_event),
    .overflow          (overflow),
    .underflow         (underflow),
    .irq               (irq)
  );

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  link_single_writer: assert property (@(posedge clk) disable iff (!reset_n)
    !(path_link_write && resize_link_write));

endmodule
