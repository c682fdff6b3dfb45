diff -ruN a/rtl/ftc_ring_node.sv b/rtl/ftc_ring_node.sv
--- a/rtl/ftc_ring_node.sv
+++ b/rtl/ftc_ring_node.sv
@@ -43,7 +43,7 @@
   localparam logic [11:0] DROP_LO = 12'h00E;
   localparam logic [11:0] DROP_HI = 12'h00F;
 
-  localparam logic [31:0] IDENTITY = 32'h4654_4301;
+  localparam logic [31:0] IDENTITY = 32'h4654_4302;  // byte 0 is the revision
   localparam logic [5:0] CONTROL_RESET = 6'h3F;
   localparam logic [23:0] SLOT_MAP0_RESET = 24'hDAC688;
   localparam logic [23:0] SLOT_MAP1_RESET = 24'hDB6DB6;
@@ -127,10 +127,13 @@
 
   assign command_write = write & (offset == COMMAND) & (ring_in_data[0] | ring_in_data[1]);
 
-  // A held command goes first, then the node's own apply, then a new write.
-  // A write that meets the node's apply is held, one deep.
-  assign held_start = held & ~in_flight & ~rst;
-  assign own_start = armed & ~core_in_reset_sync & ~in_flight & ~held & ~rst;
+  // An owed apply goes first, then a held command, then a new write. A
+  // write that meets the node's apply, or a transfer left over from a ring
+  // reset, is held, one deep. The held command waits while the node is
+  // armed or the core is in reset, so that busy falls once, after the held
+  // command's transfer.
+  assign own_start = armed & ~core_in_reset_sync & ~in_flight & ~rst;
+  assign held_start = held & ~armed & ~core_in_reset_sync & ~in_flight & ~rst;
   assign command = command_write & ~busy & ~own_start;
   assign hold_write = command_write & ~held & ((in_flight & own_transfer) | own_start);
   assign start = command | held_start | own_start;
@@ -154,18 +157,20 @@
     .gclk        (command_clk)
   );
 
-  // In reset the toggle follows the acknowledge, which ends a request in
-  // flight, and it is cleared only while the core is in reset too. When the
-  // core has already answered that request, the two toggles chase each other
-  // until the reset ends. Each such request reaches the core with both
-  // command bits at 0 and has no effect.
+  // In reset the toggle holds, so that a request in flight ends with its own
+  // acknowledge, and it is cleared only while the core is in reset too.
+  // Following the acknowledge instead would send the core new requests whose
+  // answers can still be in the synchronizer when the reset ends, and the
+  // node would take such an answer for its own apply's. A request left over
+  // from the reset counts as the node's own, so that a write behind it is
+  // held.
   always_ff @(posedge command_clk) begin
     if (rst) begin
-      cmd_toggle <= ack_sync & ~core_in_reset_sync;
+      cmd_toggle <= cmd_toggle & ~core_in_reset_sync;
       cmd_apply <= 1'b0;
       cmd_snapshot <= 1'b0;
       snapshot_taken <= 1'b0;
-      own_transfer <= 1'b0;
+      own_transfer <= 1'b1;
     end else begin
       cmd_toggle <= ~cmd_toggle;
       cmd_apply <= start_apply;
@@ -328,4 +333,26 @@
   held_behind_own : assert property (@(posedge clk) disable iff (rst || !check_armed)
     held |-> own_transfer);
 
+  ignored_behind_command : assert property (@(posedge clk) disable iff (rst || !check_armed)
+    (command_write && !held && !command && !hold_write) |-> (in_flight && !own_transfer));
+
+  // The flags mark a transfer started by a held command, and a core reset
+  // seen since it started.
+  logic check_held_transfer = 1'b0;
+  logic check_core_reset = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (rst | command | own_start)
+      check_held_transfer <= 1'b0;
+    else if (held_start)
+      check_held_transfer <= 1'b1;
+    if (rst | start)
+      check_core_reset <= core_in_reset_sync;
+    else
+      check_core_reset <= check_core_reset | core_in_reset_sync;
+  end
+
+  own_not_after_held : assert property (@(posedge clk) disable iff (rst || !check_armed)
+    ($fell(in_flight) && check_held_transfer && !check_core_reset && !core_in_reset_sync) |-> !own_start);
+
 endmodule
