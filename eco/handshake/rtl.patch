diff -ruN a/rtl/ftc_counters.sv b/rtl/ftc_counters.sv
--- a/rtl/ftc_counters.sv
+++ b/rtl/ftc_counters.sv
@@ -175,24 +175,23 @@
   logic command_clock;
 
   assign request = toggle_seen != ack_toggle;
-  assign take_settings = request & cmd_apply & ~rst;
-  assign take_snapshot = request & cmd_snapshot & ~rst;
+  assign take_settings = request & cmd_apply & ~rst & ~ring_reset_seen;
+  assign take_snapshot = request & cmd_snapshot & ~rst & ~ring_reset_seen;
 
   ftc_clock_gate command_gate (
     .clk         (clk),
-    .enable      (request | cfg_taken | rst),
+    .enable      (request | cfg_taken | rst | ring_reset_seen),
     .test_enable (scan_en),
     .gclk        (command_clock)
   );
 
   // The acknowledge follows the request in reset too, so a request that
-  // meets a reset ends without effect. It is cleared only while the ring is
-  // in reset as well, when the ring clears its request toggle too.
+  // meets a reset ends without effect. While the ring's reset flag is seen
+  // it is held at 0 and nothing is taken, in or out of reset. The ring
+  // clears its request toggle one cycle after it raises the flag, so both
+  // ends are at 0 when the ring leaves reset.
   always_ff @(posedge command_clock) begin
-    if (rst)
-      ack_toggle <= toggle_seen & ~ring_reset_seen;
-    else
-      ack_toggle <= toggle_seen;
+    ack_toggle <= toggle_seen & ~ring_reset_seen;
     if (rst) begin
       cfg_pending <= 1'b0;
       cfg_enable <= DEFAULT_ENABLE;
@@ -216,28 +215,23 @@
   end
 
   // SNAPSHOT
-
+  // The ring reads these registers without a synchronizer, so they change
+  // only on a snapshot command and keep their values through a reset. The
+  // ring reads 0 instead once it sees the reset.
   logic snapshot_clock;
 
   ftc_clock_gate snapshot_gate (
     .clk         (clk),
-    .enable      (take_snapshot | rst),
+    .enable      (take_snapshot),
     .test_enable (scan_en),
     .gclk        (snapshot_clock)
   );
 
   always_ff @(posedge snapshot_clock) begin
-    if (rst) begin
-      snap_hit <= 48'd0;
-      snap_literal <= 48'd0;
-      snap_conflict <= 48'd0;
-      snap_drop <= 48'd0;
-    end else begin
-      snap_hit <= {high_next[HIT], count_low[HIT]};
-      snap_literal <= {high_next[LITERAL], count_low[LITERAL]};
-      snap_conflict <= {high_next[CONFLICT], count_low[CONFLICT]};
-      snap_drop <= {high_next[DROP], count_low[DROP]};
-    end
+    snap_hit <= {high_next[HIT], count_low[HIT]};
+    snap_literal <= {high_next[LITERAL], count_low[LITERAL]};
+    snap_conflict <= {high_next[CONFLICT], count_low[CONFLICT]};
+    snap_drop <= {high_next[DROP], count_low[DROP]};
   end
 
   // RESET FLAG
diff -ruN a/rtl/ftc_ingress.sv b/rtl/ftc_ingress.sv
--- a/rtl/ftc_ingress.sv
+++ b/rtl/ftc_ingress.sv
@@ -71,6 +71,7 @@
   logic [7:0] mark;             // flits dropped since the last accepted flit
   logic       loss;             // flits may have been lost since the last accepted flit
   logic       step_wait;
+  logic       stepped;
   logic [7:0] reset_age;        // cycles in reset, as a thermometer code
   logic       first_beat;
   logic       accept;
@@ -96,6 +97,7 @@
 
   // WRITE POINTER
   logic [5:0] wr_next;
+  logic       clear_wanted;
   logic       clearing;
   logic       step;
   logic       step_down;
@@ -115,11 +117,18 @@
   // known pointers in a four-state simulation. The reader has seen the hold
   // by then and starts nothing, and whichever side leaves hold last steps
   // its pointer to the other's.
-  assign clearing = rst & writer_hold & reader_hold_sync & reader_halted_sync;
+  assign clear_wanted = rst & writer_hold & reader_hold_sync & reader_halted_sync;
+  assign clearing = clear_wanted & ~stepped;
 
-  // Steps come at most every second cycle, so that the reader's synchronized
-  // copy moves by one count per cycle even when fclk runs faster than cclk.
-  assign step = writer_hold & reader_halted_sync & ~pointers_equal & ~step_wait & ~clearing;
+  // The pointer changes at most every second cycle, a clear included, so
+  // that the reader's synchronized copy moves by one count per cycle even
+  // when fclk runs faster than cclk.
+  assign step = writer_hold & reader_halted_sync & ~pointers_equal & ~step_wait & ~clear_wanted;
+
+  // The change of the last cycle was a step unless it was a clear. A clear
+  // needs reset and the reader's hold, which reset_age[0] and writer_halted
+  // show one cycle late, and a step needs one of them low.
+  assign stepped = step_wait & ~(reset_age[0] & writer_halted);
 
   // A pointer left behind the reader's by a clear steps up, else down.
   assign step_down = (wr - rd_binary) <= 6'd32;
@@ -167,7 +176,7 @@
     in_valid <= ing_valid & ~rst;
     room <= (wr_next - rd_binary) < 6'd31;
     wr_gray <= wr_next ^ (wr_next >> 1);
-    step_wait <= step;
+    step_wait <= step | clearing;
     writer_halted <= reader_hold_sync;
 
     // The hold is raised once the reader has seen the end of the previous
diff -ruN a/rtl/ftc_reader.sv b/rtl/ftc_reader.sv
--- a/rtl/ftc_reader.sv
+++ b/rtl/ftc_reader.sv
@@ -39,6 +39,7 @@
   // FLIT START
   logic [5:0] rd;               // binary form of rd_gray
   logic       step_wait;
+  logic       stepped;
   logic       waiting;
   logic       more_beats;
   logic       start;
@@ -59,15 +60,21 @@
   // known pointers in a four-state simulation. The writer has seen the hold
   // by then and accepts nothing, and whichever side leaves hold last steps
   // its pointer to the other's.
-  assign clearing = rst & reader_hold & writer_hold_sync & writer_halted_sync;
+  assign clearing = rst & reader_hold & writer_hold_sync & writer_halted_sync & ~stepped;
 
   assign more_beats = read_enable & (read_address[1:0] != 2'd3);
   assign start = advance & ~more_beats & ~rst & ~reader_hold & ~writer_hold_sync & waiting;
 
-  // Steps come at most every second cycle, so that the writer's synchronized
-  // copy moves by one count per cycle even when cclk runs faster than fclk.
+  // The pointer changes at most every second cycle, a clear included, so
+  // that the writer's synchronized copy moves by one count per cycle even
+  // when cclk runs faster than fclk.
   assign step = reader_hold & writer_halted_sync & ~writer_hold_sync & waiting & ~step_wait;
 
+  // The change of the last cycle was a step unless it was a clear. A clear
+  // needs the writer's hold, which reader_halted shows one cycle late, and a
+  // step needs it low.
+  assign stepped = step_wait & ~reader_halted;
+
   // READ STAGE
   // This gate also clocks the macros' read side, so a stall holds the beat
   // on the macro outputs.
@@ -132,7 +139,7 @@
 
   always_ff @(posedge control_clk) begin
     rd_gray <= rd_next ^ (rd_next >> 1);
-    step_wait <= step;
+    step_wait <= step | clearing;
     reader_halted <= writer_hold_sync;
 
     // The hold is raised once the writer has seen the end of the previous
diff -ruN a/rtl/ftc_ring_node.sv b/rtl/ftc_ring_node.sv
--- a/rtl/ftc_ring_node.sv
+++ b/rtl/ftc_ring_node.sv
@@ -123,13 +123,13 @@
   logic armed;               // the node owes the core an apply
   logic held_apply;
   logic held_snapshot;
-  logic snapshot_taken;      // a snapshot was requested since the ring reset
+  logic snapshot_taken;      // a snapshot started since the last ring or core reset
 
   assign command_write = write & (offset == COMMAND) & (ring_in_data[0] | ring_in_data[1]);
 
   // An owed apply goes first, then a held command, then a new write. A
   // write that meets the node's apply, or a transfer left over from a ring
-  // reset, is held, one deep. The held command waits while the node is
+  // reset in which cclk stood still, is held, one deep. The held command waits while the node is
   // armed or the core is in reset, so that busy falls once, after the held
   // command's transfer.
   assign own_start = armed & ~core_in_reset_sync & ~in_flight & ~rst;
@@ -157,19 +157,17 @@
     .gclk        (command_clk)
   );
 
-  // In reset the toggle holds, so that a request in flight ends with its own
-  // acknowledge, and it is cleared only while the core is in reset too.
-  // Following the acknowledge instead would send the core new requests whose
-  // answers can still be in the synchronizer when the reset ends, and the
-  // node would take such an answer for its own apply's. A request left over
-  // from the reset counts as the node's own, so that a write behind it is
-  // held.
+  // In reset the toggle is cleared from the cycle after the reset flag goes
+  // out. The core has seen the flag by then and holds its acknowledge at 0
+  // without taking anything, so the clear is no request, and both ends are
+  // at 0 before the node leaves reset. Clearing on the core's reset flag
+  // instead would rest on two delayed views of the resets, which can
+  // disagree.
   always_ff @(posedge command_clk) begin
     if (rst) begin
-      cmd_toggle <= cmd_toggle & ~core_in_reset_sync;
+      cmd_toggle <= cmd_toggle & ~ring_in_reset;
       cmd_apply <= 1'b0;
       cmd_snapshot <= 1'b0;
-      snapshot_taken <= 1'b0;
       own_transfer <= 1'b1;
     end else begin
       cmd_toggle <= ~cmd_toggle;
@@ -177,7 +175,6 @@
       cmd_snapshot <= start_snapshot;
       cmd_enable <= control;
       cmd_map <= {slot_map1, slot_map0};
-      snapshot_taken <= snapshot_taken | start_snapshot;
       own_transfer <= own_start;
     end
   end
@@ -191,7 +188,7 @@
 
   ftc_clock_gate u_status_gate (
     .clk         (clk),
-    .enable      (core_in_reset_sync | status_clear | armed | held | hold_write | rst),
+    .enable      (core_in_reset_sync | status_clear | armed | held | hold_write | command | rst),
     .test_enable (scan_en),
     .gclk        (status_clk)
   );
@@ -202,6 +199,16 @@
     reset_seen <= core_in_reset_sync | (reset_seen & ~status_clear);
   end
 
+  // The core's snapshot registers keep their values through its reset, and
+  // they are read as 0 from the cycle in which the reset is seen here until
+  // the next snapshot starts.
+  always_ff @(posedge status_clk) begin
+    if (rst | core_in_reset_sync)
+      snapshot_taken <= 1'b0;
+    else if (start & start_snapshot)
+      snapshot_taken <= 1'b1;
+  end
+
   // OWN APPLY AND HELD COMMAND
   // These flags share the status gate. The node stays armed while the core
   // is in reset, so an apply that a core reset swallows is sent again.
@@ -246,7 +253,7 @@
   logic        snapshot_readable;
   logic [31:0] read_data;
 
-  assign snapshot_readable = snapshot_taken & ~in_flight;
+  assign snapshot_readable = snapshot_taken & ~in_flight & ~core_in_reset_sync;
 
   always_comb begin
     read_data = 32'd0;
