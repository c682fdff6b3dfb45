diff -ruN a/tb/ftc_model.sv b/tb/ftc_model.sv
--- a/tb/ftc_model.sv
+++ b/tb/ftc_model.sv
@@ -40,7 +40,7 @@
   localparam bit [11:0] DROP_LO_OFFSET = 12'h00E;
   localparam bit [11:0] DROP_HI_OFFSET = 12'h00F;
 
-  localparam bit [31:0] ID_VALUE = 32'h4654_4301;
+  localparam bit [31:0] ID_VALUE = 32'h4654_4302;
   localparam bit [31:0] CONTROL_RESET = 32'h0000_003F;
   localparam bit [31:0] SLOT_MAP0_RESET = 32'h00DA_C688;
   localparam bit [31:0] SLOT_MAP1_RESET = 32'h00DB_6DB6;
@@ -289,6 +289,85 @@
     endfunction
   endclass
 
+  // COMMAND TRANSFERS
+  // The node as software sees it, one step per transfer: at most one
+  // transfer in flight and one command held. A transfer left over from a
+  // ring reset counts as the node's own, so a write behind it is held. When
+  // a transfer ends, an owed apply starts before a held command, and the
+  // held command also waits while the core is in reset, so busy falls once,
+  // after the held command's transfer.
+  localparam int WRITE_STARTS = 0;
+  localparam int WRITE_HELD = 1;
+  localparam int WRITE_IGNORED = 2;
+
+  localparam int TRANSFER_NONE = 0;
+  localparam int TRANSFER_SOFTWARE = 1;
+  localparam int TRANSFER_OWN = 2;
+  localparam int TRANSFER_LEFTOVER = 3;
+
+  class CommandNode;
+    int flight = TRANSFER_NONE;
+    bit armed = 1'b0;
+    bit core_in_reset = 1'b0;
+    bit held = 1'b0;
+
+    function bit busy();
+      return flight != TRANSFER_NONE || held;
+    endfunction
+
+    function void ring_reset(bit leftover);
+      flight = leftover ? TRANSFER_LEFTOVER : TRANSFER_NONE;
+      held = 1'b0;
+      armed = 1'b1;
+    endfunction
+
+    function void core_reset();
+      core_in_reset = 1'b1;
+      armed = 1'b1;
+    endfunction
+
+    function void start_next();
+      if (flight != TRANSFER_NONE) return;
+      if (armed && !core_in_reset) begin
+        flight = TRANSFER_OWN;
+        armed = 1'b0;
+      end else if (held && !armed && !core_in_reset) begin
+        flight = TRANSFER_SOFTWARE;
+        held = 1'b0;
+      end
+    endfunction
+
+    // Outcome of a write to COMMAND with bit 0 or 1 set.
+    function int write();
+      if (held || flight == TRANSFER_SOFTWARE) return WRITE_IGNORED;
+      if (flight != TRANSFER_NONE || (armed && !core_in_reset)) begin
+        held = 1'b1;
+        start_next();
+        return WRITE_HELD;
+      end
+      flight = TRANSFER_SOFTWARE;
+      return WRITE_STARTS;
+    endfunction
+
+    // Ends each transfer, and then the core reset, until the node is idle.
+    // Busy reads 0 at a step with no command held, so the count is that of
+    // the falls of busy, the last one included.
+    function int busy_falls();
+      int falls = 0;
+      int step = 0;
+      while (busy() && step < 8) begin
+        bit read_busy;
+        if (flight != TRANSFER_NONE) flight = TRANSFER_NONE;
+        else core_in_reset = 1'b0;
+        read_busy = held;
+        start_next();
+        if (!read_busy) falls++;
+        step++;
+      end
+      return falls;
+    endfunction
+  endclass
+
   // DECODER
   // Rebuilds every slot from the tags alone, with banks of its own.
   class Decoder;
diff -ruN a/tb/ftc_tb.sv b/tb/ftc_tb.sv
--- a/tb/ftc_tb.sv
+++ b/tb/ftc_tb.sv
@@ -3770,11 +3770,342 @@
       for (int offset = -3; offset <= 10 && selected("e3"); offset++) e3_sequence(1'b1, offset, 1'b0);
       for (int offset = 0; offset <= 10 && selected("e3"); offset++) e3_sequence(1'b0, offset, 1'b0);
       for (int offset = 0; offset <= 10 && selected("e3"); offset++) e3_sequence(1'b0, offset, 1'b1);
+      if (selected("leftover")) leftover_cases();
       wait_cycles(CCLK, 500);
       active_case = "";
       finish_run();
     endtask
 
+    // F4: A COMMAND BEHIND A RING RESET
+    // A transfer is left over from an rclk reset only when a cclk reset
+    // overlaps it. Busy then reads 1 at the first edge after the reset, where
+    // the node's own apply would read 0. A command written at the next edge
+    // must be held behind the leftover or the node's apply and carried out
+    // after the node's apply, with busy falling once.
+    function automatic void busy_cleared(realtime sample);
+      command_outstanding = 1'b0;
+      foreach (pending[p]) if (pending[p].taken == 0.0) pending[p].taken = sample;
+      foreach (snapshots[n]) if (!snapshots[n].complete && snapshots[n].clear_time == 0.0) snapshots[n].clear_time = sample;
+    endfunction
+
+    task automatic wait_node_quiet();
+      bit cleared;
+      while (ring_queue.size() > 0) @(negedge rclk);
+      if (command_outstanding) wait_not_busy(cleared);
+      wait_node_idle(40, "F4 setup");
+    endtask
+
+    // Reads of STATUS on consecutive edges, after the given words.
+    task automatic read_busy_after(int first[$], int reads, output bit busy[$], output realtime sample[$]);
+      int tags[$] = first;
+      bit [31:0] data;
+      int state;
+      realtime at;
+      for (int i = 0; i < reads; i++) tags.push_back(ring_issue(1'b0, STATUS_OFFSET, 32'h0));
+      busy.delete();
+      sample.delete();
+      foreach (tags[i]) begin
+        ring_wait(tags[i], data, state, at);
+        if (i < first.size()) continue;
+        if (state != PERFORMED) fail("F4 setup", $sformatf("STATUS read %0d after the command was not performed", i - first.size()));
+        busy.push_back(data[STATUS_BUSY]);
+        sample.push_back(at);
+      end
+    endtask
+
+    // Cycles in which busy reads 1 after a software command starts, and
+    // after the node's own apply starts at the first edge after a ring reset.
+    task automatic measure_transfers(output int software, output int own);
+      ResetEvent entry;
+      int words[$];
+      bit busy[$];
+      realtime sample[$];
+      active_case = "F4 transfer lengths";
+      wait_node_quiet();
+      @(posedge rclk);
+      words.push_back(ring_issue(1'b1, COMMAND_OFFSET, COMMAND_SNAPSHOT));
+      read_busy_after(words, 24, busy, sample);
+      software = 0;
+      while (software < busy.size() && busy[software]) software++;
+      if (software == busy.size()) fail("F4 setup", "busy did not fall after a snapshot command");
+      busy_cleared(sample[software]);
+      read_snapshot();
+
+      wait_node_quiet();
+      @(posedge rclk);
+      #(0.3 * rclk_period);
+      assert_reset(RCLK);
+      entry = reset_log[reset_log.size() - 1];
+      #(8.0 * rclk_period);
+      release_reset(RCLK);
+      wait_cycles(RCLK, 3);
+      words.delete();
+      read_busy_after(words, 24, busy, sample);
+      if (sample[0] < entry.service - 0.25 * rclk_period || sample[0] > entry.service + 0.25 * rclk_period)
+        fail("F4 setup", "the first STATUS read after the ring reset missed its fourth edge");
+      if (busy[0]) fail("F4 setup", "busy reads 1 at the first edge after a ring reset with no transfer in flight");
+      own = 0;
+      while (own + 1 < busy.size() && busy[own + 1]) own++;
+      if (own == 0 || own + 1 == busy.size()) fail("F4 setup", "no own apply was seen after the ring reset");
+      $display("F4 transfers: busy reads 1 on %0d rclk edges after a software command and on %0d after the node's own apply", software, own);
+      active_case = "";
+    endtask
+
+    // A ring reset that the node sees the core reset in clears both toggles,
+    // so the node's apply at the fourth edge after it sets the request
+    // toggle to 1.
+    task automatic clear_toggles();
+      wait_node_quiet();
+      @(posedge rclk);
+      #(0.3 * rclk_period);
+      assert_reset(RCLK);
+      #(1.0 * rclk_period);
+      assert_reset(CCLK);
+      #(40.0 * cclk_period);
+      release_reset(CCLK);
+      #(7.0 * rclk_period - 40.0 * cclk_period);
+      release_reset(RCLK);
+    endtask
+
+    // One case. The ring reset takes hold at rclk edge cycle + 1 after the
+    // transfer starts: it falls 0.3 rclk periods after edge cycle - 3, since
+    // the node enters reset at the third edge after the fall. The words after
+    // the reset are a STATUS read at the fourth edge, the command at the
+    // fifth and, for an apply, a CONTROL write at the sixth, which a held
+    // apply takes, since a transfer needs at least two edges for its
+    // acknowledge to return. STATUS is read on every edge after them.
+    //
+    // Alone, the reset ends the transfer in flight with its own acknowledge,
+    // so busy reads 0 at the fourth edge, where the node's apply starts, and
+    // the command meets that apply. With a cclk reset the transfer runs with
+    // the request toggle at 1. The cclk reset falls 5 to 13 ns after the rise
+    // of rclk_rst_n, so the core clears its acknowledge while it still sees
+    // the ring in reset, and its reset flag rises between the first and second
+    // rclk edges after the rise. The node then sees the flag and the cleared
+    // acknowledge at the third edge, one cycle after it has left reset, and
+    // the transfer is left over.
+    task automatic leftover_case(bit own, int cycle, int length, bit core, realtime core_offset, bit [1:0] command,
+                                 output bit leftover);
+      string transfer = own ? "own apply" : "software transfer";
+      string written = command == 2'b01 ? "apply" : command == 2'b10 ? "snapshot" : "apply and snapshot";
+      string with_core = core ? $sformatf(", cclk reset falling %0.1f ns after its rise", core_offset) : "";
+      string check = core ? "F4 leftover" : "F4 own apply";
+      settings_t target = reset_settings();
+      CommandNode node = new();
+      ResetEvent ring_entry;
+      ResetEvent core_entry = null;
+      realtime core_fall;
+      realtime core_rise = NEVER;
+      realtime command_sample;
+      int words[$];
+      bit busy[$];
+      realtime sample[$];
+      bit [31:0] data;
+      int state;
+      realtime at;
+      int outcome;
+      int expected_falls;
+      int falls;
+      bit previous;
+      realtime last_fall;
+      realtime rise_again;
+      string reads;
+      string verdict;
+      leftover = 1'b0;
+      active_case = $sformatf("F4 ring reset in cycle %0d of the %s, %0d cycles%s, %s written behind it", cycle, transfer, length, with_core, written);
+      target.enable = 6'(random_range(0, 62));
+
+      // TRANSFER AND RESET
+      // The own apply starts at the fourth edge after an earlier ring reset,
+      // and a software command at the third edge from here. With a cclk
+      // reset, the software command is the second transfer after the node's
+      // apply that follows the toggles' clear.
+      if (core) clear_toggles();
+      else wait_node_quiet();
+      if (own) begin
+        if (!core) begin
+          @(posedge rclk);
+          #(0.3 * rclk_period);
+          assert_reset(RCLK);
+          #(8.0 * rclk_period);
+          release_reset(RCLK);
+        end
+        wait_cycles(RCLK, 1 + cycle);
+      end else begin
+        if (core) begin
+          wait_ring_service();
+          wait_node_quiet();
+          take_snapshot();
+          wait_node_quiet();
+        end
+        @(posedge rclk);
+        fork
+          begin
+            wait_cycles(RCLK, 2);
+            void'(ring_issue(1'b1, COMMAND_OFFSET, cycle % 2 == 0 ? COMMAND_SNAPSHOT : COMMAND_APPLY));
+          end
+        join_none
+        wait_cycles(RCLK, cycle);
+      end
+      #(0.3 * rclk_period);
+      assert_reset(RCLK);
+      ring_entry = reset_log[reset_log.size() - 1];
+      core_fall = $realtime + real'(length) * rclk_period + core_offset;
+      if (core)
+        fork
+          begin
+            #(core_fall - $realtime);
+            assert_reset(CCLK);
+            core_entry = reset_log[reset_log.size() - 1];
+            #(40.0 * cclk_period);
+            release_reset(CCLK);
+          end
+        join_none
+      #(real'(length) * rclk_period);
+      release_reset(RCLK);
+      if (core) core_rise = core_fall + 40.0 * cclk_period;
+
+      // WORDS AFTER THE RESET
+      wait_cycles(RCLK, 3);
+      words.push_back(ring_issue(1'b0, STATUS_OFFSET, 32'h0));
+      words.push_back(ring_issue(1'b1, COMMAND_OFFSET, {30'h0, command}));
+      if (command[0]) words.push_back(ring_issue(1'b1, CONTROL_OFFSET, {26'h0, target.enable}));
+      read_busy_after(words, 40, busy, sample);
+      ring_wait(words[0], data, state, at);
+      if (state != PERFORMED || at < ring_entry.service - 0.25 * rclk_period || at > ring_entry.service + 0.25 * rclk_period)
+        fail("F4 setup", "the STATUS read after the ring reset was not performed at its fourth edge");
+      leftover = data[STATUS_BUSY];
+      ring_wait(words[1], data, state, command_sample);
+      if (state != PERFORMED) fail("F4 setup", "the command after the ring reset was not performed");
+      if (core) wait (core_entry != null && core_entry.risen);
+      if (failed) return;
+
+      // BUSY
+      // The write makes busy 1, held or started, so every read after it
+      // counts from 1.
+      falls = 0;
+      previous = 1'b1;
+      last_fall = 0.0;
+      rise_again = 0.0;
+      reads = $sformatf("%0d W", leftover);
+      foreach (busy[i]) begin
+        if (previous && !busy[i]) begin
+          falls++;
+          if (falls == 1) busy_cleared(sample[i]);
+          last_fall = sample[i];
+        end else if (!previous && busy[i] && rise_again == 0.0) begin
+          rise_again = sample[i];
+        end
+        previous = busy[i];
+        if (i < 30) reads = $sformatf("%s %0d", reads, busy[i]);
+      end
+
+      // FIRST EDGE AFTER THE RESET
+      if (core && !leftover)
+        fail("F4 setup", $sformatf("STATUS.busy read 0 at the first edge after the ring reset, so the cclk reset falling at %0.3f ns left no transfer over (reads from the first edge, W for the command: %s)",
+                                   core_fall, reads));
+      if (failed) return;
+
+      // MODEL
+      node.ring_reset(leftover);
+      if (core) node.core_reset();
+      node.start_next();
+      outcome = node.write();
+      expected_falls = node.busy_falls();
+
+      if (busy[busy.size() - 1])
+        fail({check, " busy"}, $sformatf("STATUS.busy still reads 1 %0d rclk cycles after the command", busy.size() + 1));
+      else if (outcome != WRITE_HELD)
+        fail({check, " model"}, "the model does not hold a command written behind the node's apply or a leftover transfer");
+      else if (falls != expected_falls || rise_again > 0.0) begin
+        string again = "";
+        if (rise_again > 0.0) again = $sformatf(", reading 1 again at %0.3f ns", rise_again);
+        fail({check, " busy"}, $sformatf("STATUS.busy read %0d at the first edge after the ring reset and fell %0d times after the command written at %0.3f ns%s; it must fall %0d time, after the held command's transfer (reads from the first edge, W for the command: %s)",
+                                   leftover, falls, command_sample, again, expected_falls, reads));
+      end
+      if (failed) return;
+      if (falls == 0) busy_cleared(sample[0]);
+
+      // COMMAND CARRIED OUT
+      if (command[1]) begin
+        Snapshot snap;
+        longint counted;
+        int refused = 0;
+        read_snapshot();
+        snap = snapshots[snapshots.size() - 1];
+        counted = {snap.value[1], snap.value[0]} + {snap.value[3], snap.value[2]} + {snap.value[7], snap.value[6]};
+        if (core)
+          foreach (sent[i])
+            if (sent[i].state != TRACED && sent[i].beat_time[0] > core_rise + 9.0 * cclk_period && sent[i].beat_time[0] < core_rise + 12.0)
+              refused++;
+        if (!snap.complete || snap.command_time != command_sample)
+          fail({check, " snapshot"}, "the snapshot registers could not be read after busy fell");
+        else if ((!core || refused > 0) && counted == 0)
+          fail({check, " snapshot"}, $sformatf("the snapshot registers read 0 after busy fell at %0.3f ns, so the snapshot command written at %0.3f ns was lost",
+                                        last_fall, command_sample));
+      end
+      if (command[0]) begin
+        wait_applied(3000.0);
+        probe_settings(ring_settings(), {check, " settings"});
+      end
+      if (failed) return;
+
+      // A leftover after a reset alone is judged last, so that a command
+      // lost behind it is reported first.
+      if (!core && leftover) begin
+        fail({check, " busy"}, $sformatf("STATUS.busy read 1 at %0.3f ns, the first edge after a ring reset alone of %0d cycles, so a transfer was left over where the node's apply must start; busy then fell %0d times after the command written at %0.3f ns (reads from the first edge, W for the command: %s)",
+                                   at, length, falls, command_sample, reads));
+        return;
+      end
+      wait_cycles(RCLK, 4);
+      if (leftover) verdict = "behind a leftover transfer, held and carried out";
+      else verdict = "no leftover, held behind the node's apply and carried out";
+      $display("%s: busy reads %s, %s", active_case, reads, verdict);
+      active_case = "";
+    endtask
+
+    // Also the last part of the rclk reset run.
+    task automatic leftover_cases();
+      int software;
+      int own;
+      realtime core_offsets[3] = '{5.0, 9.0, 13.0};
+      int made = 0;
+      gap_low = 0;
+      gap_high = 1;
+      inner_gap_percent = 0;
+      ready_mode = READY_ALWAYS;
+      traffic_on = 1'b1;
+      wait_cycles(CCLK, 200);
+      measure_transfers(software, own);
+      if (software > 15) software = 15;
+      if (own > 15) own = 15;
+
+      // The reset starts in each cycle of each transfer, at the minimum
+      // length and two cycles longer. The resets alone come first, then
+      // those with a cclk reset, in three phases of the core's reset flag
+      // against rclk.
+      for (int core = 0; core < 2 && !failed; core++)
+        for (int kind = 0; kind < 2 && !failed; kind++)
+          for (int cycle = 0; cycle < (kind == 1 ? own : software) && !failed; cycle++)
+            for (int extra = 0; extra <= 2 && !failed; extra++)
+              for (int o = 0; o < (core == 1 ? 3 : 1) && !failed; o++) begin
+                bit leftover;
+                leftover_case(kind == 1, cycle, 8 + extra, core == 1, core_offsets[o], 2'(1 + (cycle + extra + o) % 3), leftover);
+                if (core == 1 && leftover) made++;
+              end
+      if (!failed && made != (software + own) * 9)
+        fail("F4 setup", $sformatf("%0d cases with a cclk reset left a transfer over, of %0d", made, (software + own) * 9));
+      active_case = "";
+    endtask
+
+    task automatic test_leftover_command();
+      set_code_weights(10, 2);
+      set_pools(2, 8);
+      start_run();
+      leftover_cases();
+      finish_run();
+    endtask
+
     // TEST: ALL RESETS
     task automatic test_reset_all();
       bit [2:0] pairs[3] = '{3'b011, 3'b110, 3'b101};
@@ -3983,6 +4314,7 @@
       "reset_cclk": bench.test_reset_cclk();
       "reset_rclk": bench.test_reset_rclk();
       "reset_all": bench.test_reset_all();
+      "leftover_command": bench.test_leftover_command();
       default: bench.fail("setup", $sformatf("unknown test %s", test_name));
     endcase
   end
