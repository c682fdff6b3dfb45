// CXL flit trace compressor for one link direction.
module ftc #(
  parameter int ENTRIES = 5
) (
  input  logic         cclk,
  input  logic         fclk,
  input  logic         rclk,
  input  logic         sclk,
  input  logic         cclk_rst_n,
  input  logic         fclk_rst_n,
  input  logic         rclk_rst_n,

  input  logic         ing_valid,
  input  logic         ing_first,
  input  logic [511:0] ing_data,

  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [511:0] egr_data,
  output logic [31:0]  egr_side,

  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic         ring_in_done,
  input  logic [15:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic         ring_out_done,
  output logic [15:0]  ring_out_addr,
  output logic [31:0]  ring_out_data,
  input  logic [3:0]   ring_node_id,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // CLOCK TREE ROOTS
  logic core_clk;
  logic front_clk;
  logic ring_clk;

  ftc_clock_mux u_cclk_mux (
    .func_clk  (cclk),
    .scan_clk  (sclk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk)
  );

  ftc_clock_mux u_fclk_mux (
    .func_clk  (fclk),
    .scan_clk  (sclk),
    .scan_mode (scan_mode),
    .clk_out   (front_clk)
  );

  ftc_clock_mux u_rclk_mux (
    .func_clk  (rclk),
    .scan_clk  (sclk),
    .scan_mode (scan_mode),
    .clk_out   (ring_clk)
  );

  // RESET SYNCHRONIZERS
  logic core_rst;
  logic front_rst;
  logic ring_rst;

  ftc_reset_sync u_cclk_reset (
    .clk     (core_clk),
    .reset_n (cclk_rst_n),
    .rst     (core_rst)
  );

  ftc_reset_sync u_fclk_reset (
    .clk     (front_clk),
    .reset_n (fclk_rst_n),
    .rst     (front_rst)
  );

  ftc_reset_sync u_rclk_reset (
    .clk     (ring_clk),
    .reset_n (rclk_rst_n),
    .rst     (ring_rst)
  );

  // Chains are stitched into the netlist after placement.
  assign scan_out = 16'd0;

  // INGRESS AND BUFFER
  logic         write_enable;
  logic [5:0]   write_address;
  logic [511:0] write_data;
  logic [4:0]   wr_gray;
  logic         writer_hold;
  logic         writer_halted;
  logic [4:0]   rd_gray;
  logic         reader_hold;
  logic         reader_halted;
  logic [5:0]   drop_gray;
  logic         read_clk;
  logic         read_enable;
  logic [5:0]   read_address;

  ftc_ingress u_ingress (
    .clk           (front_clk),
    .rst           (front_rst),
    .scan_en       (scan_en),
    .ing_valid     (ing_valid),
    .ing_first     (ing_first),
    .ing_data      (ing_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .wr_gray       (wr_gray),
    .writer_hold   (writer_hold),
    .writer_halted (writer_halted),
    .rd_gray       (rd_gray),
    .reader_hold   (reader_hold),
    .reader_halted (reader_halted),
    .drop_gray     (drop_gray)
  );

  // CORE PIPELINE
  logic         advance;
  logic         beat_valid;
  logic [1:0]   beat_index;
  logic [511:0] beat_data;
  logic         first_read;
  logic         writer_hold_sync;

  ftc_buffer u_buffer (
    .write_clk     (front_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (beat_data)
  );

  ftc_reader u_reader (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .advance          (advance),
    .wr_gray          (wr_gray),
    .writer_hold      (writer_hold),
    .writer_halted    (writer_halted),
    .rd_gray          (rd_gray),
    .reader_hold      (reader_hold),
    .reader_halted    (reader_halted),
    .read_clk         (read_clk),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .beat_valid       (beat_valid),
    .beat_index       (beat_index),
    .first_beat_read  (first_read),
    .writer_hold_sync (writer_hold_sync)
  );

  logic         cfg_pending;
  logic [5:0]   cfg_enable;
  logic [47:0]  cfg_map;
  logic         cfg_taken;
  logic         grp_valid;
  logic [1:0]   grp_index;
  logic         grp_cleared;
  logic [15:0]  grp_header;
  logic [7:0]   grp_drop;
  logic [3:0]   lane_valid;
  logic [11:0]  lane_type;
  logic [255:0] lane_field;
  logic [255:0] lane_other;

  ftc_slot_parser u_parser (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .advance     (advance),
    .beat_valid  (beat_valid),
    .beat_index  (beat_index),
    .beat_data   (beat_data),
    .cfg_pending (cfg_pending),
    .cfg_enable  (cfg_enable),
    .cfg_map     (cfg_map),
    .cfg_taken   (cfg_taken),
    .grp_valid   (grp_valid),
    .grp_index   (grp_index),
    .grp_cleared (grp_cleared),
    .grp_header  (grp_header),
    .grp_drop    (grp_drop),
    .lane_valid  (lane_valid),
    .lane_type   (lane_type),
    .lane_field  (lane_field),
    .lane_other  (lane_other)
  );

  logic         pk_valid;
  logic [1:0]   pk_index;
  logic         pk_cleared;
  logic [15:0]  pk_header;
  logic [7:0]   pk_drop;
  logic [3:0]   pk_lane_valid;
  logic [31:0]  pk_tag;
  logic [255:0] pk_field;
  logic [255:0] pk_other;
  logic         cnt_valid;
  logic [2:0]   cnt_hits;
  logic [2:0]   cnt_literals;
  logic [2:0]   cnt_conflicts;

  ftc_dictionary #(
    .ENTRIES (ENTRIES)
  ) u_dictionary (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .advance       (advance),
    .grp_valid     (grp_valid),
    .grp_index     (grp_index),
    .grp_cleared   (grp_cleared),
    .grp_header    (grp_header),
    .grp_drop      (grp_drop),
    .lane_valid    (lane_valid),
    .lane_type     (lane_type),
    .lane_field    (lane_field),
    .lane_other    (lane_other),
    .pk_valid      (pk_valid),
    .pk_index      (pk_index),
    .pk_cleared    (pk_cleared),
    .pk_header     (pk_header),
    .pk_drop       (pk_drop),
    .pk_lane_valid (pk_lane_valid),
    .pk_tag        (pk_tag),
    .pk_field      (pk_field),
    .pk_other      (pk_other),
    .cnt_valid     (cnt_valid),
    .cnt_hits      (cnt_hits),
    .cnt_literals  (cnt_literals),
    .cnt_conflicts (cnt_conflicts)
  );

  logic         word_valid;
  logic [511:0] word_data;
  logic [31:0]  word_side;

  ftc_packer u_packer (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .advance       (advance),
    .pk_valid      (pk_valid),
    .pk_index      (pk_index),
    .pk_cleared    (pk_cleared),
    .pk_header     (pk_header),
    .pk_drop       (pk_drop),
    .pk_lane_valid (pk_lane_valid),
    .pk_tag        (pk_tag),
    .pk_field      (pk_field),
    .pk_other      (pk_other),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_side     (word_side)
  );

  ftc_egress u_egress (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_side  (word_side),
    .egr_ready  (egr_ready),
    .egr_valid  (egr_valid),
    .egr_data   (egr_data),
    .egr_side   (egr_side),
    .advance    (advance)
  );

  // COUNTERS AND REGISTER RING
  logic         cmd_toggle;
  logic         cmd_apply;
  logic         cmd_snapshot;
  logic [5:0]   cmd_enable;
  logic [47:0]  cmd_map;
  logic         ack_toggle;
  logic [47:0]  snap_hit;
  logic [47:0]  snap_literal;
  logic [47:0]  snap_conflict;
  logic [47:0]  snap_drop;
  logic         core_in_reset;
  logic         ring_in_reset;

  ftc_counters u_counters (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .advance       (advance),
    .cnt_valid     (cnt_valid),
    .cnt_hits      (cnt_hits),
    .cnt_literals  (cnt_literals),
    .cnt_conflicts (cnt_conflicts),
    .drop_gray     (drop_gray),
    .writer_hold   (writer_hold_sync),
    .cmd_toggle    (cmd_toggle),
    .cmd_apply     (cmd_apply),
    .cmd_snapshot  (cmd_snapshot),
    .cmd_enable    (cmd_enable),
    .cmd_map       (cmd_map),
    .cfg_taken     (cfg_taken),
    .ack_toggle    (ack_toggle),
    .snap_hit      (snap_hit),
    .snap_literal  (snap_literal),
    .snap_conflict (snap_conflict),
    .snap_drop     (snap_drop),
    .cfg_pending   (cfg_pending),
    .cfg_enable    (cfg_enable),
    .cfg_map       (cfg_map),
    .core_in_reset (core_in_reset),
    .ring_in_reset (ring_in_reset)
  );

  ftc_ring_node u_ring (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_done   (ring_in_done),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_done  (ring_out_done),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
    .cmd_toggle     (cmd_toggle),
    .cmd_apply      (cmd_apply),
    .cmd_snapshot   (cmd_snapshot),
    .cmd_enable     (cmd_enable),
    .cmd_map        (cmd_map),
    .ack_toggle     (ack_toggle),
    .snap_hit       (snap_hit),
    .snap_literal   (snap_literal),
    .snap_conflict  (snap_conflict),
    .snap_drop      (snap_drop),
    .core_in_reset  (core_in_reset),
    .ring_in_reset  (ring_in_reset)
  );

  // ASSERTIONS
  // Records leave in the order in which their flits were first read, so a
  // queue of read cycles pairs each record end with its flit. The latency is
  // checked only when egr_ready stayed high from that read to the record end.
  // The checks start after four cycles of reset, because the reset
  // synchronizer and every other register hold power-up garbage before.
  logic        armed = 1'b0;
  logic [1:0]  reset_cycles = 2'd0;
  logic [15:0] cycle;
  logic [15:0] ready_run;       // consecutive earlier cycles with egr_ready high
  logic [15:0] read_cycle [8];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;
  logic        record_end;
  logic [15:0] record_latency;

  assign record_end = egr_valid & egr_ready & egr_side[7];
  assign record_latency = cycle - read_cycle[queue_head];

  always_ff @(posedge core_clk) begin
    if (!core_rst) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end else begin
      armed <= 1'b1;
    end
    cycle <= cycle + 16'd1;
    if (core_rst | ~egr_ready) begin
      ready_run <= 16'd0;
    end else if (ready_run != 16'hFFFF) begin
      ready_run <= ready_run + 16'd1;
    end

    if (core_rst) begin
      cycle <= 16'd0;
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (first_read) begin
        read_cycle[queue_tail] <= cycle;
        queue_tail <= queue_tail + 3'd1;
      end
      if (record_end) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + {3'd0, first_read} - {3'd0, record_end};
    end
  end

  record_has_flit: assert property (
    @(posedge core_clk) disable iff (core_rst || !armed)
    record_end |-> queue_count != 4'd0
  );

  read_queue_limit: assert property (
    @(posedge core_clk) disable iff (core_rst || !armed)
    queue_count <= 4'd8
  );

  record_latency_limit: assert property (
    @(posedge core_clk) disable iff (core_rst || !armed)
    record_end && ready_run >= record_latency |-> record_latency <= 16'd15
  );

endmodule
