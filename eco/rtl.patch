diff -ruN a/rtl/ftc.sv b/rtl/ftc.sv
--- a/rtl/ftc.sv
+++ b/rtl/ftc.sv
@@ -130,6 +130,7 @@
   logic [511:0] beat_data;
   logic         first_read;
   logic         writer_hold_sync;
+  logic         settings_wanted;
 
   ftc_buffer u_buffer (
     .write_clk     (front_clk),
@@ -150,6 +151,7 @@
     .wr_gray          (wr_gray),
     .writer_hold      (writer_hold),
     .writer_halted    (writer_halted),
+    .settings_wanted  (settings_wanted),
     .rd_gray          (rd_gray),
     .reader_hold      (reader_hold),
     .reader_halted    (reader_halted),
@@ -175,6 +177,7 @@
   logic [11:0]  lane_type;
   logic [255:0] lane_field;
   logic [255:0] lane_other;
+  logic         flit_loss;
 
   ftc_slot_parser u_parser (
     .clk         (core_clk),
@@ -196,7 +199,8 @@
     .lane_valid  (lane_valid),
     .lane_type   (lane_type),
     .lane_field  (lane_field),
-    .lane_other  (lane_other)
+    .lane_other  (lane_other),
+    .flit_loss   (flit_loss)
   );
 
   logic         pk_valid;
@@ -262,6 +266,7 @@
     .pk_tag        (pk_tag),
     .pk_field      (pk_field),
     .pk_other      (pk_other),
+    .flit_loss     (flit_loss),
     .word_valid    (word_valid),
     .word_data     (word_data),
     .word_side     (word_side)
@@ -296,32 +301,33 @@
   logic         ring_in_reset;
 
   ftc_counters u_counters (
-    .clk           (core_clk),
-    .rst           (core_rst),
-    .scan_en       (scan_en),
-    .advance       (advance),
-    .cnt_valid     (cnt_valid),
-    .cnt_hits      (cnt_hits),
-    .cnt_literals  (cnt_literals),
-    .cnt_conflicts (cnt_conflicts),
-    .drop_gray     (drop_gray),
-    .writer_hold   (writer_hold_sync),
-    .cmd_toggle    (cmd_toggle),
-    .cmd_apply     (cmd_apply),
-    .cmd_snapshot  (cmd_snapshot),
-    .cmd_enable    (cmd_enable),
-    .cmd_map       (cmd_map),
-    .cfg_taken     (cfg_taken),
-    .ack_toggle    (ack_toggle),
-    .snap_hit      (snap_hit),
-    .snap_literal  (snap_literal),
-    .snap_conflict (snap_conflict),
-    .snap_drop     (snap_drop),
-    .cfg_pending   (cfg_pending),
-    .cfg_enable    (cfg_enable),
-    .cfg_map       (cfg_map),
-    .core_in_reset (core_in_reset),
-    .ring_in_reset (ring_in_reset)
+    .clk             (core_clk),
+    .rst             (core_rst),
+    .scan_en         (scan_en),
+    .advance         (advance),
+    .cnt_valid       (cnt_valid),
+    .cnt_hits        (cnt_hits),
+    .cnt_literals    (cnt_literals),
+    .cnt_conflicts   (cnt_conflicts),
+    .drop_gray       (drop_gray),
+    .writer_hold     (writer_hold_sync),
+    .cmd_toggle      (cmd_toggle),
+    .cmd_apply       (cmd_apply),
+    .cmd_snapshot    (cmd_snapshot),
+    .cmd_enable      (cmd_enable),
+    .cmd_map         (cmd_map),
+    .cfg_taken       (cfg_taken),
+    .ack_toggle      (ack_toggle),
+    .snap_hit        (snap_hit),
+    .snap_literal    (snap_literal),
+    .snap_conflict   (snap_conflict),
+    .snap_drop       (snap_drop),
+    .cfg_pending     (cfg_pending),
+    .cfg_enable      (cfg_enable),
+    .cfg_map         (cfg_map),
+    .settings_wanted (settings_wanted),
+    .core_in_reset   (core_in_reset),
+    .ring_in_reset   (ring_in_reset)
   );
 
   ftc_ring_node u_ring (
@@ -420,4 +426,10 @@
     record_end && ready_run >= record_latency |-> record_latency <= 16'd15
   );
 
+  // Bit 6 is the loss flag on a first word and the cleared mark on a last.
+  side_bit6_place: assert property (
+    @(posedge core_clk) disable iff (core_rst || !armed)
+    egr_valid && egr_side[6] |-> egr_side[15] || egr_side[7]
+  );
+
 endmodule
diff -ruN a/rtl/ftc_counters.sv b/rtl/ftc_counters.sv
--- a/rtl/ftc_counters.sv
+++ b/rtl/ftc_counters.sv
@@ -24,6 +24,7 @@
   output logic        cfg_pending,
   output logic [5:0]  cfg_enable,
   output logic [47:0] cfg_map,
+  output logic        settings_wanted,
   output logic        core_in_reset,
   input  logic        ring_in_reset       // rclk domain
 );
@@ -197,6 +198,15 @@
     end
   end
 
+  // The reader starts no flit after a reset until an apply has brought the
+  // ring's settings, normally the one that the ring node sends by itself.
+  always_ff @(posedge command_clock) begin
+    if (rst)
+      settings_wanted <= 1'b1;
+    else if (take_settings)
+      settings_wanted <= 1'b0;
+  end
+
   // SNAPSHOT
 
   logic snapshot_clock;
diff -ruN a/rtl/ftc_ingress.sv b/rtl/ftc_ingress.sv
--- a/rtl/ftc_ingress.sv
+++ b/rtl/ftc_ingress.sv
@@ -69,6 +69,7 @@
   logic       room;             // fewer than 15 flits wait, from the previous cycle
   logic [4:0] wr;               // binary form of wr_gray
   logic [7:0] mark;             // flits dropped since the last accepted flit
+  logic       loss;             // flits may have been lost since the last accepted flit
   logic       step_wait;
   logic [7:0] reset_age;        // cycles in reset, as a thermometer code
   logic       first_beat;
@@ -91,7 +92,7 @@
   // BUFFER WRITE
   assign write_enable = accept | next_beat;
   assign write_address = {wr[3:0], in_first ? 2'd0 : beat};
-  assign write_data = {last_beat ? mark : in_data[511:504], in_data[503:0]};
+  assign write_data = {last_beat ? mark : in_data[511:504], in_data[503:497], last_beat ? loss : in_data[496], in_data[495:0]};
 
   // WRITE POINTER
   logic [4:0] wr_next;
@@ -201,6 +202,14 @@
       mark <= mark_sum[7:0];
     end
 
+    // The flag goes out with the mark on the last beat only, so that a flit
+    // abandoned after its beat 0 cannot take it along.
+    if (rst | writer_hold | reader_hold_sync) begin
+      loss <= 1'b1;
+    end else if (last_beat) begin
+      loss <= 1'b0;
+    end
+
     // The dropped-flit count is held through a reset of the front end alone,
     // so that the core's copy stays valid. A count still pending when a reset
     // starts goes out in its first cycle.
@@ -258,4 +267,15 @@
     drops_due != 2'd3
   );
 
+  // A hold since the last written flit leaves the flag set for the next one.
+  loss_after_hold: assert property (
+    @(posedge clk) disable iff (!armed)
+    rst || writer_hold || reader_hold_sync |=> loss
+  );
+
+  loss_kept: assert property (
+    @(posedge clk) disable iff (!armed)
+    loss && !last_beat |=> loss
+  );
+
 endmodule
diff -ruN a/rtl/ftc_packer.sv b/rtl/ftc_packer.sv
--- a/rtl/ftc_packer.sv
+++ b/rtl/ftc_packer.sv
@@ -13,6 +13,7 @@
   input  logic [31:0]  pk_tag,
   input  logic [255:0] pk_field,
   input  logic [255:0] pk_other,
+  input  logic         flit_loss,
   output logic         word_valid,
   output logic [511:0] word_data,
   output logic [31:0]  word_side
@@ -141,6 +142,7 @@
   logic [15:0]  compact_header;
   logic         compact_cleared;
   logic [5:0]   compact_drop;
+  logic         compact_loss;
 
   ftc_clock_gate compact_control_gate (
     .clk         (clk),
@@ -183,6 +185,13 @@
     compact_drop <= group_last ? drop_mark : 6'd0;
   end
 
+  always_ff @(posedge compact_data_clock) begin
+    if (rst)
+      compact_loss <= 1'b0;
+    else
+      compact_loss <= group_first & flit_loss;
+  end
+
   // ROTATION
 
   // Six steps move the compacted bytes up by 1, 2, 4, 8, 16 and 32 bytes where
@@ -237,6 +246,7 @@
   logic         slot_end [3];
   logic         slot_cleared [3];
   logic [5:0]   slot_drop [3];
+  logic         slot_loss [3];
   logic [1:0]   ready_words;
   logic         emit;
   logic [1:0]   write_base;
@@ -302,6 +312,7 @@
     logic                   source_end;
     logic                   source_cleared;
     logic [5:0]             source_drop;
+    logic                   source_loss;
     logic [511:0]           data;
     logic [15:0]            header;
     logic                   start;
@@ -309,6 +320,7 @@
     logic                   last;
     logic                   cleared;
     logic [5:0]             drop;
+    logic                   loss;
 
     assign write_low = select_low[slot];
     assign write_high = select_high[slot];
@@ -325,6 +337,7 @@
     assign source_end = shift[CONTROL] ? slot_end[SOURCE] : slot_end[slot];
     assign source_cleared = shift[CONTROL] ? slot_cleared[SOURCE] : slot_cleared[slot];
     assign source_drop = shift[CONTROL] ? slot_drop[SOURCE] : slot_drop[slot];
+    assign source_loss = shift[CONTROL] ? slot_loss[SOURCE] : slot_loss[slot];
 
     always_comb begin
       for (int index = 0; index < 64; index++) begin
@@ -376,6 +389,18 @@
       end
     end
 
+    // The loss flag follows the start flag.
+    always_ff @(posedge slot_clock) begin
+      if (rst)
+        loss <= 1'b0;
+      else if (write_high[CONTROL])
+        loss <= 1'b0;
+      else if (write_low[CONTROL])
+        loss <= compact_fill == 6'd0 ? compact_loss : source_loss;
+      else
+        loss <= source_loss;
+    end
+
     assign slot_data[slot] = data;
     assign slot_header[slot] = header;
     assign slot_start[slot] = start;
@@ -383,6 +408,7 @@
     assign slot_end[slot] = last;
     assign slot_cleared[slot] = cleared;
     assign slot_drop[slot] = drop;
+    assign slot_loss[slot] = loss;
 
     // ASSERTIONS
 
@@ -396,7 +422,9 @@
 
   assign word_valid = advance & emit & ~rst;
   assign word_data = slot_data[0];
-  assign word_side = {slot_header[0], slot_start[0], slot_count[0], slot_end[0], slot_cleared[0], slot_drop[0]};
+  // Bit 6 is the loss flag on a record's first word and the cleared mark on
+  // its last, which is never the same word.
+  assign word_side = {slot_header[0], slot_start[0], slot_count[0], slot_end[0], slot_cleared[0] | slot_loss[0], slot_drop[0]};
 
   // ASSERTIONS
 
@@ -413,6 +441,9 @@
       compact_valid |-> rotate_step[step].select == {$bits(rotate_step[step].select){compact_fill[step]}});
   end
 
+  loss_on_first_word : assert property (@(posedge clk) disable iff (rst || !armed)
+    slot_loss[0] |-> slot_start[0] && !slot_end[0] && !slot_cleared[0]);
+
   // A record finishes at most j words in its first j groups and k + 1 in its
   // last k groups (k up to 3), and one word leaves in every advancing cycle,
   // so at most two finished words wait beside the open one.
diff -ruN a/rtl/ftc_reader.sv b/rtl/ftc_reader.sv
--- a/rtl/ftc_reader.sv
+++ b/rtl/ftc_reader.sv
@@ -7,6 +7,7 @@
   input  logic [4:0] wr_gray,          // fclk domain
   input  logic       writer_hold,      // fclk domain
   input  logic       writer_halted,    // fclk domain
+  input  logic       settings_wanted,
   output logic [4:0] rd_gray,
   output logic       reader_hold,
   output logic       reader_halted,
@@ -137,9 +138,10 @@
     // The hold is raised once the writer has seen the end of the previous
     // one, so that a stale halted flag is never taken for a new one. After
     // eight cycles of reset it is raised anyway, which resolves a four-state
-    // start.
+    // start. After a reset it stays up until the core has its settings, so
+    // the writer refuses flits meanwhile.
     if (reader_hold) begin
-      reader_hold <= rst | ~writer_halted_sync | waiting;
+      reader_hold <= rst | settings_wanted | ~writer_halted_sync | waiting;
     end else begin
       reader_hold <= rst & (~writer_halted_sync | reset_age[7]);
     end
@@ -187,4 +189,9 @@
     rst || reader_hold || writer_hold_sync || occupancy <= 5'd16
   );
 
+  settings_hold: assert property (
+    @(posedge clk) disable iff (!armed)
+    settings_wanted |-> reader_hold || rst
+  );
+
 endmodule
diff -ruN a/rtl/ftc_ring_node.sv b/rtl/ftc_ring_node.sv
--- a/rtl/ftc_ring_node.sv
+++ b/rtl/ftc_ring_node.sv
@@ -51,6 +51,8 @@
   // CROSSING FROM THE CORE
   logic ack_sync;
   logic core_in_reset_sync;
+  logic in_flight;           // a transfer waits for its acknowledge
+  logic held;                // a software command waits for the node's own apply
   logic busy;
 
   ftc_sync #(.WIDTH(2)) u_core_sync (
@@ -59,7 +61,8 @@
     .q   ({ack_sync, core_in_reset_sync})
   );
 
-  assign busy = cmd_toggle != ack_sync;
+  assign in_flight = cmd_toggle != ack_sync;
+  assign busy = in_flight | held;
 
   // ACCESS DECODE
   logic        access;
@@ -108,14 +111,45 @@
   // The held bits and settings stay unchanged from the toggle change until
   // the acknowledge returns, so the core samples them without a synchronizer.
   logic command_clk;
+  logic command_write;
   logic command;
+  logic held_start;
+  logic own_start;
+  logic hold_write;
+  logic start;
+  logic start_apply;
+  logic start_snapshot;
+  logic own_transfer;        // the transfer in flight is the node's own apply
+  logic armed;               // the node owes the core an apply
+  logic held_apply;
+  logic held_snapshot;
   logic snapshot_taken;      // a snapshot was requested since the ring reset
 
-  assign command = write & (offset == COMMAND) & (ring_in_data[0] | ring_in_data[1]) & ~busy;
+  assign command_write = write & (offset == COMMAND) & (ring_in_data[0] | ring_in_data[1]);
+
+  // A held command goes first, then the node's own apply, then a new write.
+  // A write that meets the node's apply is held, one deep.
+  assign held_start = held & ~in_flight & ~rst;
+  assign own_start = armed & ~core_in_reset_sync & ~in_flight & ~held & ~rst;
+  assign command = command_write & ~busy & ~own_start;
+  assign hold_write = command_write & ~held & ((in_flight & own_transfer) | own_start);
+  assign start = command | held_start | own_start;
+
+  always_comb begin
+    start_apply = ring_in_data[0];
+    start_snapshot = ring_in_data[1];
+    if (held_start) begin
+      start_apply = held_apply;
+      start_snapshot = held_snapshot;
+    end else if (own_start) begin
+      start_apply = 1'b1;
+      start_snapshot = 1'b0;
+    end
+  end
 
   ftc_clock_gate u_command_gate (
     .clk         (clk),
-    .enable      (command | rst),
+    .enable      (start | rst),
     .test_enable (scan_en),
     .gclk        (command_clk)
   );
@@ -131,13 +165,15 @@
       cmd_apply <= 1'b0;
       cmd_snapshot <= 1'b0;
       snapshot_taken <= 1'b0;
+      own_transfer <= 1'b0;
     end else begin
       cmd_toggle <= ~cmd_toggle;
-      cmd_apply <= ring_in_data[0];
-      cmd_snapshot <= ring_in_data[1];
+      cmd_apply <= start_apply;
+      cmd_snapshot <= start_snapshot;
       cmd_enable <= control;
       cmd_map <= {slot_map1, slot_map0};
-      snapshot_taken <= snapshot_taken | ring_in_data[1];
+      snapshot_taken <= snapshot_taken | start_snapshot;
+      own_transfer <= own_start;
     end
   end
 
@@ -150,7 +186,7 @@
 
   ftc_clock_gate u_status_gate (
     .clk         (clk),
-    .enable      (core_in_reset_sync | status_clear | rst),
+    .enable      (core_in_reset_sync | status_clear | armed | held | hold_write | rst),
     .test_enable (scan_en),
     .gclk        (status_clk)
   );
@@ -161,6 +197,30 @@
     reset_seen <= core_in_reset_sync | (reset_seen & ~status_clear);
   end
 
+  // OWN APPLY AND HELD COMMAND
+  // These flags share the status gate. The node stays armed while the core
+  // is in reset, so an apply that a core reset swallows is sent again.
+  always_ff @(posedge status_clk) begin
+    if (rst | core_in_reset_sync)
+      armed <= 1'b1;
+    else if (own_start)
+      armed <= 1'b0;
+  end
+
+  always_ff @(posedge status_clk) begin
+    if (rst) begin
+      held <= 1'b0;
+      held_apply <= 1'b0;
+      held_snapshot <= 1'b0;
+    end else if (hold_write) begin
+      held <= 1'b1;
+      held_apply <= ring_in_data[0];
+      held_snapshot <= ring_in_data[1];
+    end else if (held_start) begin
+      held <= 1'b0;
+    end
+  end
+
   // RESET FLAG
   logic reset_flag_clk;
 
@@ -181,7 +241,7 @@
   logic        snapshot_readable;
   logic [31:0] read_data;
 
-  assign snapshot_readable = snapshot_taken & ~busy;
+  assign snapshot_readable = snapshot_taken & ~in_flight;
 
   always_comb begin
     read_data = 32'd0;
@@ -247,4 +307,25 @@
     end
   end
 
+  // ASSERTIONS
+  // The checks start one cycle after the first reset edge, so that no check
+  // sees the power-up state. Only the checks read these flags.
+  logic check_reset_seen = 1'b0;
+  logic check_armed = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      check_reset_seen <= 1'b1;
+    check_armed <= check_reset_seen;
+  end
+
+  start_when_idle : assert property (@(posedge clk) disable iff (rst || !check_armed)
+    start |-> !in_flight);
+
+  one_start : assert property (@(posedge clk) disable iff (rst || !check_armed)
+    $onehot0({command, held_start, own_start}));
+
+  held_behind_own : assert property (@(posedge clk) disable iff (rst || !check_armed)
+    held |-> own_transfer);
+
 endmodule
diff -ruN a/rtl/ftc_slot_parser.sv b/rtl/ftc_slot_parser.sv
--- a/rtl/ftc_slot_parser.sv
+++ b/rtl/ftc_slot_parser.sv
@@ -25,7 +25,10 @@
   output logic [3:0]   lane_valid,
   output logic [11:0]  lane_type,
   output logic [255:0] lane_field,
-  output logic [255:0] lane_other
+  output logic [255:0] lane_other,
+
+  // to the packer
+  output logic         flit_loss
 );
 
   localparam logic [47:0] RESET_MAP = 48'hDB6DB6_DAC688;
@@ -179,4 +182,26 @@
     grp_header <= held_data[15:0];
   end
 
+  // LOSS FLAG
+
+  // The writer puts the flag into FEC byte 254 of beat 3. The beat register
+  // holds that beat while the packer takes group 0 of the same flit, so the
+  // packer adds the flag to the record's first word from here.
+  assign flit_loss = held_data[496];
+
+  // ASSERTIONS
+
+  logic reset_seen = 1'b0;
+  logic armed = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      reset_seen <= 1'b1;
+    armed <= reset_seen;
+  end
+
+  // Group 2 in the group register puts group 0 in the packer stage.
+  loss_alignment : assert property (@(posedge clk) disable iff (rst || !armed)
+    grp_valid && grp_index == 2'd2 |-> held_valid && held_index == 2'd3);
+
 endmodule
