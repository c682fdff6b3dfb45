diff -ruN a/tb/ftc_tb.sv b/tb/ftc_tb.sv
--- a/tb/ftc_tb.sv
+++ b/tb/ftc_tb.sv
@@ -343,6 +343,7 @@
   realtime command_time = 0.0;
   longint ring_checked = 0;
   longint ring_passed = 0;
+  int started_cases = 0;
 
   // PIN UPDATES
   event reset_drive;
@@ -2375,6 +2376,7 @@
       wait_applied(3000.0);
       apply_settings(reset_settings());
       wait_applied(3000.0);
+      if (selected("crossing")) crossing_cases();
       active_case = "";
       finish_run();
     endtask
@@ -3539,6 +3541,127 @@
       active_case = "";
     endtask
 
+    // A beat 0 during the writer's steps after it cleared its pointer in a
+    // front-end reset while the reader held after a core reset. The first
+    // step comes at the fifth fclk edge after fclk_rst_n rises, one every
+    // second edge after it, so a beat 0 on edge 2n + 5 is refused, with n
+    // steps to make. The core reset is placed so that the first cclk edge
+    // after the writer's step n - 1 falls in the given fifth of a cclk
+    // period, and fclk resets of 40 to 47 cycles give both parities of the
+    // writer's clear.
+    task automatic step_refusal_case(int length, int phase, inout int pointer);
+      int steps = pointer <= POINTER_RANGE / 2 ? pointer : POINTER_RANGE - pointer;
+      realtime cclk_edge;
+      realtime fclk_edge;
+      realtime edge_after;
+      realtime step_edge;
+      realtime offset;
+      realtime probe_edge;
+      SentFlit probe;
+      int from;
+      active_case = $sformatf("D3 refusal, pointers at %0d, fclk reset of %0d cycles, phase %0d", pointer, length, phase);
+      ready_mode = READY_ALWAYS;
+      traffic_on = 1'b0;
+      wait_traffic_idle();
+      wait_traced(3000.0);
+      while (ring_queue.size() > 0) @(negedge rclk);
+
+      // core reset placed for the phase
+      @(posedge cclk);
+      cclk_edge = $realtime;
+      @(posedge fclk);
+      fclk_edge = $realtime;
+      do begin
+        @(negedge fclk);
+        edge_after = fclk_edge + ($floor(($realtime + 40.0 * cclk_period - fclk_edge) / fclk_period) + 1.0) * fclk_period;
+        step_edge = edge_after + real'(length + 2 * steps + 2) * fclk_period;
+        offset = cclk_edge + ($floor((step_edge - cclk_edge) / cclk_period) + 1.0) * cclk_period - step_edge;
+      end while (offset < real'(phase) * cclk_period / 5.0 || offset >= real'(phase + 1) * cclk_period / 5.0);
+
+      // core reset, then the front end while the reader holds
+      from = sent.size();
+      assert_reset(CCLK);
+      #(40.0 * cclk_period);
+      release_reset(CCLK);
+      @(posedge fclk);
+      if ($realtime < edge_after - 0.001 || $realtime > edge_after + 0.001)
+        fail("D3 refusal setup", $sformatf("first fclk edge after the core reset at %0.3f ns, expected at %0.3f ns", $realtime, edge_after));
+      #(0.3 * fclk_period);
+      assert_reset(FCLK);
+      #(real'(length) * fclk_period);
+      release_reset(FCLK);
+
+      // beat 0 on edge 2n + 5
+      probe_edge = edge_after + real'(length + 2 * steps + 5) * fclk_period;
+      probe = make_item(CONTENT_RANDOM);
+      probe.not_before = probe_edge - fclk_period / 2.0;
+      send_directed(probe);
+      while (probe.beat_time[0] == 0.0 && !failed) @(negedge fclk);
+      if (probe.beat_time[0] < probe_edge - 0.001 || probe.beat_time[0] > probe_edge + 0.001)
+        fail("D3 refusal setup", $sformatf("beat 0 at %0.3f ns, expected on the fclk edge at %0.3f ns", probe.beat_time[0], probe_edge));
+      wait_traffic_idle();
+      send_at_bound(1'b1, 1'b0);
+      wait_traffic_idle();
+      wait_traced(3000.0);
+      if (failed) return;
+      if (probe.state == TRACED)
+        fail("D3 refusal", $sformatf("the beat 0 at %0.3f ns, on fclk edge %0d after fclk_rst_n rose, was accepted while the writer had %0d steps to make and could end them at edge %0d at the earliest",
+                                     probe.beat_time[0], 2 * steps + 5, steps, 2 * steps + 3));
+      if (failed) return;
+      if (probe.state != TRACED) $display("%s: beat 0 on edge %0d refused, first cclk edge %0.3f ns after the writer's step %0d", active_case, 2 * steps + 5, offset, steps - 1);
+      for (int i = from; i < sent.size(); i++)
+        if (sent[i].state == TRACED) pointer = (pointer + 1) % POINTER_RANGE;
+      active_case = "";
+    endtask
+
+    // Flits that move both pointers on to the given count.
+    task automatic step_pointers(int target, inout int pointer);
+      int count = (target - pointer + POINTER_RANGE) % POINTER_RANGE;
+      int from = sent.size();
+      for (int i = 0; i < count; i++) begin
+        SentFlit item = make_item(CONTENT_RANDOM);
+        item.gap = 2;
+        if (i == 0) item.not_before = service_bound(1'b1, 1'b0);
+        send_directed(item);
+      end
+      wait_traffic_idle();
+      wait_traced(3000.0);
+      for (int i = from; i < sent.size(); i++)
+        if (sent[i].state != TRACED) fail("D3 refusal setup", $sformatf("flit %0d of those that set the pointers was not traced", i - from));
+      pointer = target;
+    endtask
+
+    // The pointers stay between 24 and 40, so that the writer has at least
+    // 24 steps to make and the reader's wait for its settings ends first.
+    task automatic step_refusal_cases();
+      int pointer = 0;
+      int cases = 0;
+      active_case = "D3 refusal setup";
+      ready_mode = READY_ALWAYS;
+      traffic_on = 1'b0;
+      wait_traffic_idle();
+      wait_traced(3000.0);
+      while (ring_queue.size() > 0) @(negedge rclk);
+
+      // both pointers to zero
+      @(posedge fclk);
+      #(0.3 * fclk_period);
+      assert_reset(FCLK);
+      assert_reset(CCLK);
+      #(60.0);
+      release_reset(CCLK);
+      release_reset(FCLK);
+
+      for (int length = 40; length < 48 && !failed; length++)
+        for (int phase = 0; phase < 5 && !failed; phase++) begin
+          if (pointer < 24 || pointer > 40) step_pointers(24, pointer);
+          if (!failed) step_refusal_case(length, phase, pointer);
+          cases++;
+        end
+      if (!failed) $display("D3 refusal: a beat 0 on fclk edge 2n + 5 was refused in %0d cases", cases);
+      active_case = "";
+    endtask
+
     // TEST: FCLK RESET
     task automatic test_reset_fclk();
       set_code_weights(10, 2);
@@ -3586,6 +3709,7 @@
       if (selected("s4")) s4_fclk_waiting();
       for (int round = 0; round < 4 && selected("alone"); round++) reset_alone(FCLK, round);
       for (int round = 0; round < 6 && selected("e2"); round++) e2_abandoned_after_reset(round);
+      if (selected("realignment")) realign_cases();
       traffic_on = 1'b1;
       wait_cycles(CCLK, 500);
       active_case = "";
@@ -3683,6 +3807,7 @@
       if (selected("e1")) e1_second_core_reset();
       for (int round = 0; round < 4 && selected("e4"); round++) e4_command_in_flight(round);
       for (int round = 0; round < 4 && selected("unapplied"); round++) core_reset_unapplied(round);
+      if (selected("snapshot")) snapshot_reset_cases();
       traffic_on = 1'b1;
       wait_cycles(CCLK, 500);
       active_case = "";
@@ -3777,11 +3902,12 @@
     endtask
 
     // F4: A COMMAND BEHIND A RING RESET
-    // A transfer is left over from an rclk reset only when a cclk reset
-    // overlaps it. Busy then reads 1 at the first edge after the reset, where
-    // the node's own apply would read 0. A command written at the next edge
-    // must be held behind the leftover or the node's apply and carried out
-    // after the node's apply, with busy falling once.
+    // Release 4.0 clears both ends of the command crossing in an rclk reset,
+    // so no transfer is left over whatever cclk reset overlaps it, and busy
+    // reads 0 at the first edge after the reset. A command written at the
+    // next edge is held behind the node's apply and carried out after it,
+    // with busy falling once, or starts at once and is taken without effect
+    // when STATUS.core_in_reset read 1 at that edge.
     function automatic void busy_cleared(realtime sample);
       command_outstanding = 1'b0;
       foreach (pending[p]) if (pending[p].taken == 0.0) pending[p].taken = sample;
@@ -3875,15 +4001,11 @@
     // apply takes, since a transfer needs at least two edges for its
     // acknowledge to return. STATUS is read on every edge after them.
     //
-    // Alone, the reset ends the transfer in flight with its own acknowledge,
-    // so busy reads 0 at the fourth edge, where the node's apply starts, and
-    // the command meets that apply. With a cclk reset the transfer runs with
-    // the request toggle at 1. The cclk reset falls 5 to 13 ns after the rise
-    // of rclk_rst_n, so the core clears its acknowledge while it still sees
-    // the ring in reset, and its reset flag rises between the first and second
-    // rclk edges after the rise. The node then sees the flag and the cleared
-    // acknowledge at the third edge, one cycle after it has left reset, and
-    // the transfer is left over.
+    // Busy reads 0 at the fourth edge in every case. Alone, the node's apply
+    // starts there and the command meets it. With a cclk reset the transfer
+    // runs with the request toggle at 1, and the cclk reset falls 5 to 13 ns
+    // after the rise of rclk_rst_n, so STATUS.core_in_reset reads 1 at the
+    // fourth edge in some cases and the command then starts at once.
     task automatic leftover_case(bit own, int cycle, int length, bit core, realtime core_offset, bit [1:0] command,
                                  output bit leftover);
       string transfer = own ? "own apply" : "software transfer";
@@ -3911,6 +4033,8 @@
       realtime rise_again;
       string reads;
       string verdict;
+      bit [31:0] data_first;
+      bit core_first;
       leftover = 1'b0;
       active_case = $sformatf("F4 ring reset in cycle %0d of the %s, %0d cycles%s, %s written behind it", cycle, transfer, length, with_core, written);
       target.enable = 6'(random_range(0, 62));
@@ -3975,6 +4099,7 @@
       if (state != PERFORMED || at < ring_entry.service - 0.25 * rclk_period || at > ring_entry.service + 0.25 * rclk_period)
         fail("F4 setup", "the STATUS read after the ring reset was not performed at its fourth edge");
       leftover = data[STATUS_BUSY];
+      data_first = data;
       ring_wait(words[1], data, state, command_sample);
       if (state != PERFORMED) fail("F4 setup", "the command after the ring reset was not performed");
       if (core) wait (core_entry != null && core_entry.risen);
@@ -4001,28 +4126,34 @@
       end
 
       // FIRST EDGE AFTER THE RESET
-      if (core && !leftover)
-        fail("F4 setup", $sformatf("STATUS.busy read 0 at the first edge after the ring reset, so the cclk reset falling at %0.3f ns left no transfer over (reads from the first edge, W for the command: %s)",
-                                   core_fall, reads));
+      if (leftover)
+        fail({check, " busy"}, $sformatf("STATUS.busy read 1 at %0.3f ns, the first edge after a ring reset of %0d cycles%s, so a transfer was left over (reads from the first edge, W for the command: %s)",
+                                   at, length, with_core, reads));
       if (failed) return;
+      core_first = data_first[STATUS_CORE_IN_RESET];
 
       // MODEL
-      node.ring_reset(leftover);
-      if (core) node.core_reset();
+      // The node's apply starts at the first edge unless the core is seen in
+      // reset there, and a cclk reset after its start arms the node again.
+      node.ring_reset(1'b0);
+      if (core_first) node.core_reset();
       node.start_next();
       outcome = node.write();
+      if (core && !core_first) node.core_reset();
       expected_falls = node.busy_falls();
 
       if (busy[busy.size() - 1])
         fail({check, " busy"}, $sformatf("STATUS.busy still reads 1 %0d rclk cycles after the command", busy.size() + 1));
-      else if (outcome != WRITE_HELD)
-        fail({check, " model"}, "the model does not hold a command written behind the node's apply or a leftover transfer");
-      else if (falls != expected_falls || rise_again > 0.0) begin
+      else if (outcome != (core_first ? WRITE_STARTS : WRITE_HELD))
+        fail({check, " model"}, "the model does not hold a command written behind the node's apply, or starts one held while the core is seen in reset");
+      else if (!core_first && (falls != expected_falls || rise_again > 0.0)) begin
         string again = "";
         if (rise_again > 0.0) again = $sformatf(", reading 1 again at %0.3f ns", rise_again);
         fail({check, " busy"}, $sformatf("STATUS.busy read %0d at the first edge after the ring reset and fell %0d times after the command written at %0.3f ns%s; it must fall %0d time, after the held command's transfer (reads from the first edge, W for the command: %s)",
                                    leftover, falls, command_sample, again, expected_falls, reads));
-      end
+      end else if (core_first && (!busy[0] || falls < 1 || falls > 2))
+        fail({check, " busy"}, $sformatf("with STATUS.core_in_reset at 1 at the first edge, the command written at %0.3f ns must start at once and the node's apply follow it, with busy falling once or twice; it fell %0d times (reads from the first edge, W for the command: %s)",
+                                   command_sample, falls, reads));
       if (failed) return;
       if (falls == 0) busy_cleared(sample[0]);
 
@@ -4040,7 +4171,11 @@
               refused++;
         if (!snap.complete || snap.command_time != command_sample)
           fail({check, " snapshot"}, "the snapshot registers could not be read after busy fell");
-        else if ((!core || refused > 0) && counted == 0)
+        else if (core_first) begin
+          if (counted != 0)
+            fail({check, " snapshot"}, $sformatf("the snapshot command written at %0.3f ns reached the core in reset, yet the snapshot registers read %0d events after busy fell",
+                                          command_sample, counted));
+        end else if ((!core || refused > 0) && counted == 0)
           fail({check, " snapshot"}, $sformatf("the snapshot registers read 0 after busy fell at %0.3f ns, so the snapshot command written at %0.3f ns was lost",
                                         last_fall, command_sample));
       end
@@ -4050,16 +4185,10 @@
       end
       if (failed) return;
 
-      // A leftover after a reset alone is judged last, so that a command
-      // lost behind it is reported first.
-      if (!core && leftover) begin
-        fail({check, " busy"}, $sformatf("STATUS.busy read 1 at %0.3f ns, the first edge after a ring reset alone of %0d cycles, so a transfer was left over where the node's apply must start; busy then fell %0d times after the command written at %0.3f ns (reads from the first edge, W for the command: %s)",
-                                   at, length, falls, command_sample, reads));
-        return;
-      end
       wait_cycles(RCLK, 4);
-      if (leftover) verdict = "behind a leftover transfer, held and carried out";
+      if (core_first) verdict = "core seen in reset at the first edge, started at once and taken without effect";
       else verdict = "no leftover, held behind the node's apply and carried out";
+      if (core_first) started_cases++;
       $display("%s: busy reads %s, %s", active_case, reads, verdict);
       active_case = "";
     endtask
@@ -4069,7 +4198,6 @@
       int software;
       int own;
       realtime core_offsets[3] = '{5.0, 9.0, 13.0};
-      int made = 0;
       gap_low = 0;
       gap_high = 1;
       inner_gap_percent = 0;
@@ -4091,10 +4219,8 @@
               for (int o = 0; o < (core == 1 ? 3 : 1) && !failed; o++) begin
                 bit leftover;
                 leftover_case(kind == 1, cycle, 8 + extra, core == 1, core_offsets[o], 2'(1 + (cycle + extra + o) % 3), leftover);
-                if (core == 1 && leftover) made++;
               end
-      if (!failed && made != (software + own) * 9)
-        fail("F4 setup", $sformatf("%0d cases with a cclk reset left a transfer over, of %0d", made, (software + own) * 9));
+      if (!failed) $display("F4: %0d cases with a cclk reset had the core seen in reset at the first edge after the ring reset", started_cases);
       active_case = "";
     endtask
 
@@ -4106,6 +4232,380 @@
       finish_run();
     endtask
 
+    // RELEASE 4.0: COMMAND CROSSING AT A RING RESET
+    // The request toggle is set to the given value, by the clear of an
+    // overlapping reset pair, the node's apply after it and one snapshot for
+    // 0. An rclk reset of 8 cycles follows, with a cclk reset of 40 cycles
+    // falling at the given offset from the first rclk edge after its rise.
+    // STATUS is read at the fourth edge, a snapshot is written at the fifth
+    // and STATUS is read at every edge after it, with flits at link rate.
+    task automatic crossing_case(bit toggle, realtime offset, output bit core_first, output bit counted_any);
+      ResetEvent ring_entry;
+      ResetEvent core_entry = null;
+      realtime edge_one;
+      realtime core_fall;
+      realtime core_rise;
+      realtime command_sample;
+      realtime at;
+      int words[$];
+      bit busy[$];
+      realtime sample[$];
+      bit [31:0] first_status;
+      bit [31:0] data;
+      int state;
+      int falls = 0;
+      bit previous = 1'b1;
+      realtime last_fall = 0.0;
+      realtime rise_again = 0.0;
+      string reads;
+      core_first = 1'b0;
+      counted_any = 1'b0;
+      active_case = $sformatf("H1 crossing, toggle %0d, cclk reset falling %0.2f ns after the first rclk edge", toggle, offset);
+
+      // TOGGLE
+      clear_toggles();
+      wait_ring_service();
+      wait_node_quiet();
+      if (!toggle) begin
+        take_snapshot();
+        wait_node_quiet();
+      end
+      if (failed) return;
+
+      // RESETS
+      @(posedge rclk);
+      #(0.3 * rclk_period);
+      assert_reset(RCLK);
+      ring_entry = reset_log[reset_log.size() - 1];
+      edge_one = $realtime + 8.7 * rclk_period;
+      core_fall = edge_one + offset;
+      fork
+        begin
+          #(core_fall - $realtime);
+          assert_reset(CCLK);
+          core_entry = reset_log[reset_log.size() - 1];
+          #(40.0 * cclk_period);
+          release_reset(CCLK);
+        end
+      join_none
+      #(8.0 * rclk_period);
+      release_reset(RCLK);
+
+      // WORDS FROM THE FOURTH EDGE
+      wait_cycles(RCLK, 3);
+      words.push_back(ring_issue(1'b0, STATUS_OFFSET, 32'h0));
+      words.push_back(ring_issue(1'b1, COMMAND_OFFSET, COMMAND_SNAPSHOT));
+      read_busy_after(words, 30, busy, sample);
+      ring_wait(words[0], first_status, state, at);
+      if (state != PERFORMED || at < ring_entry.service - 0.25 * rclk_period || at > ring_entry.service + 0.25 * rclk_period)
+        fail("H1 crossing setup", "the STATUS read was not performed at the fourth edge after the ring reset");
+      ring_wait(words[1], data, state, command_sample);
+      if (state != PERFORMED) fail("H1 crossing setup", "the snapshot command at the fifth edge was not performed");
+      wait (core_entry != null && core_entry.risen);
+      core_rise = core_entry.rise;
+      if (failed) return;
+      core_first = first_status[STATUS_CORE_IN_RESET];
+
+      // BUSY
+      reads = $sformatf("%0x W", first_status[2:0]);
+      foreach (busy[i]) begin
+        if (previous && !busy[i]) begin
+          falls++;
+          if (falls == 1) busy_cleared(sample[i]);
+          last_fall = sample[i];
+        end else if (!previous && busy[i] && rise_again == 0.0) begin
+          rise_again = sample[i];
+        end
+        previous = busy[i];
+        if (i < 20) reads = $sformatf("%s %0d", reads, busy[i]);
+      end
+      if (first_status[STATUS_BUSY])
+        fail("H1 crossing busy", $sformatf("STATUS reads %0x at %0.3f ns, the fourth edge after the ring reset, so a transfer was left over (busy from the fifth edge, W for the snapshot command: %s)",
+                                           first_status[2:0], at, reads));
+      else if (!busy[0])
+        fail("H1 crossing busy", $sformatf("STATUS.busy reads 0 at %0.3f ns, the read after the snapshot command (STATUS at the fourth edge, then busy: %s)", sample[0], reads));
+      else if (busy[busy.size() - 1])
+        fail("H1 crossing busy", $sformatf("STATUS.busy still reads 1 %0d rclk cycles after the snapshot command", busy.size()));
+      else if (!core_first && (falls != 1 || last_fall < core_rise))
+        fail("H1 crossing busy", $sformatf("with the node's apply started at the fourth edge, the snapshot written at %0.3f ns must be held until the core has left reset (cclk_rst_n rose at %0.3f ns) and taken the apply, with busy falling once; busy fell %0d times, last at %0.3f ns (STATUS at the fourth edge, then busy: %s)",
+                                           command_sample, core_rise, falls, last_fall, reads));
+      else if (core_first && falls > 2)
+        fail("H1 crossing busy", $sformatf("with the core seen in reset at the fourth edge, busy may fall after the snapshot and must fall after the node's apply; it fell %0d times (STATUS at the fourth edge, then busy: %s)",
+                                           falls, reads));
+      if (failed) return;
+
+      // SNAPSHOT
+      begin
+        Snapshot snap;
+        longint drops;
+        longint counted;
+        int first = -1;
+        int refused = 0;
+        int lost = 0;
+        read_snapshot();
+        snap = snapshots[snapshots.size() - 1];
+        if (!snap.complete || snap.command_time != command_sample) begin
+          fail("H1 crossing snapshot", "the snapshot registers could not be read after busy fell");
+          return;
+        end
+        drops = {snap.value[7], snap.value[6]};
+        counted = {snap.value[1], snap.value[0]} + {snap.value[3], snap.value[2]} + drops;
+        counted_any = counted != 0;
+        wait_cycles(CCLK, 200);
+        foreach (sent[i]) if (first < 0 && sent[i].state == TRACED && sent[i].beat_time[0] > core_fall) first = i;
+        if (first < 0) fail("H1 crossing recovery", "no flit was traced after the resets");
+        if (failed) return;
+        foreach (sent[i])
+          if (sent[i].state != TRACED && sent[i].beat_time[0] > core_fall) begin
+            lost++;
+            if (sent[i].beat_time[0] > core_rise + 9.0 * cclk_period && sent[i].beat_time[0] < sent[first].beat_time[0] - 16.0) refused++;
+          end
+        // With the core seen in reset at the fourth edge, a snapshot that
+        // reads no event was taken without effect. One that reads events was
+        // held behind the node's apply, which starts at the fifth edge when
+        // the node sees the core leave reset there, as the outcome table
+        // gives for a write in the cycle in which the node's apply starts.
+        if (core_first && counted == 0) begin
+        end else if (core_first && falls != 1)
+          fail("H1 crossing snapshot", $sformatf("the snapshot written at %0.3f ns with the core seen in reset at the fourth edge reads %0d events, so it was held behind the node's apply, yet busy fell %0d times (STATUS at the fourth edge, then busy: %s)",
+                                                 command_sample, counted, falls, reads));
+        else if (refused == 0)
+          fail("H1 crossing setup", "no flit was certainly refused while the core waited for its settings");
+        else if (drops < refused || drops > lost)
+          fail("H1 crossing snapshot", $sformatf("DROP_LO reads %0d after busy fell at %0.3f ns, where %0d flits were refused while the core waited for its settings and %0d in all since the cclk reset fell at %0.3f ns",
+                                                 drops, last_fall, refused, lost, core_fall));
+        if (failed) return;
+        $display("%s: STATUS %0x at the fourth edge, busy %s, DROP_LO %0d, %0d flits refused in the wait", active_case, first_status[2:0], reads, drops, refused);
+      end
+      active_case = "";
+    endtask
+
+    task automatic crossing_cases();
+      int kinds[3] = '{0, 0, 0};
+      gap_low = 0;
+      gap_high = 0;
+      inner_gap_percent = 0;
+      ready_mode = READY_ALWAYS;
+      traffic_on = 1'b1;
+      wait_cycles(CCLK, 200);
+      for (int toggle = 1; toggle >= 0 && !failed; toggle--)
+        for (int step = 0; step <= 18 && !failed; step++) begin
+          bit core_first;
+          bit counted;
+          crossing_case(toggle[0], -20.0 + 2.0 * real'(step) + (step == 14 ? 0.5 : 0.0), core_first, counted);
+          kinds[core_first ? (counted ? 2 : 1) : 0]++;
+        end
+      if (!failed && (kinds[0] == 0 || kinds[1] == 0))
+        fail("H1 crossing setup", $sformatf("%0d cases started the node's apply at the fourth edge and %0d saw the core in reset there, both must occur", kinds[0], kinds[1]));
+      if (!failed) $display("H1 crossing: %0d cases with the node's apply at the fourth edge, %0d with the core seen in reset there and the snapshot taken without effect, %0d with the core seen in reset there and the node's apply at the fifth edge",
+                            kinds[0], kinds[1], kinds[2]);
+    endtask
+
+    // RELEASE 4.0: SNAPSHOT REGISTERS AT A CCLK RESET
+    // After a snapshot, the eight registers are read once, then STATUS and
+    // the hit or literal register on alternate edges while cclk_rst_n falls
+    // at the given time after an rclk edge, then all eight again. A read
+    // before the cycle in which STATUS.core_in_reset reads 1 returns the
+    // snapshot, a read from that cycle on returns 0, and STATUS brackets each
+    // read between its neighbours. A new snapshot reads the counters again.
+    task automatic snapshot_reset_case(realtime phase);
+      Snapshot last;
+      bit [31:0] kept[8];
+      int tags[$];
+      bit [11:0] offsets[$];
+      bit [31:0] values[$];
+      realtime times[$];
+      ResetEvent core_entry;
+      bit [31:0] data;
+      int state;
+      realtime at;
+      int seen_at = -1;
+      active_case = $sformatf("H3 snapshot registers, cclk reset falling %0.1f ns after an rclk edge", phase);
+      wait_node_quiet();
+      take_snapshot();
+      last = snapshots[snapshots.size() - 1];
+      if (!last.complete || last.value[2] == 0) fail("H3 snapshot setup", "no snapshot with literals to keep");
+      if (failed) return;
+      kept = last.value;
+
+      // READS AND RESET
+      @(posedge rclk);
+      for (int i = 0; i < 8; i++) offsets.push_back(HIT_LO_OFFSET + 12'(i));
+      for (int i = 0; i < 24; i++) begin
+        offsets.push_back(STATUS_OFFSET);
+        offsets.push_back(i % 2 == 0 ? LITERAL_LO_OFFSET : HIT_LO_OFFSET);
+      end
+      for (int i = 0; i < 8; i++) offsets.push_back(HIT_LO_OFFSET + 12'(i));
+      foreach (offsets[i]) tags.push_back(ring_issue(1'b0, offsets[i], 32'h0));
+      #(10.0 * rclk_period + phase);
+      assert_reset(CCLK);
+      core_entry = reset_log[reset_log.size() - 1];
+      #(40.0 * cclk_period);
+      release_reset(CCLK);
+      foreach (tags[i]) begin
+        ring_wait(tags[i], data, state, at);
+        if (state != PERFORMED) fail("H3 snapshot setup", $sformatf("read %0d of offset %03h was not performed", i, offsets[i]));
+        values.push_back(data);
+        times.push_back(at);
+        if (seen_at < 0 && offsets[i] == STATUS_OFFSET && data[STATUS_CORE_IN_RESET]) seen_at = i;
+      end
+      if (failed) return;
+      if (seen_at < 0) fail("H3 snapshot setup", "STATUS.core_in_reset never read 1");
+      if (times[8] > core_entry.fall) fail("H3 snapshot setup", "the cclk reset fell before the first STATUS read");
+      if (failed) return;
+
+      // JUDGE
+      foreach (offsets[i])
+        if (offsets[i] != STATUS_OFFSET) begin
+          int index = int'(offsets[i] - HIT_LO_OFFSET);
+          bit earlier = i < 8 || (i + 1 < offsets.size() && offsets[i + 1] == STATUS_OFFSET && i + 1 < seen_at);
+          bit later = i > seen_at;
+          if (earlier && values[i] != kept[index])
+            fail("H3 snapshot registers", $sformatf("offset %03h read at %0.3f ns gives %08h before STATUS.core_in_reset reads 1 (at %0.3f ns), expected the last snapshot %08h; cclk_rst_n fell at %0.3f ns",
+                                                    offsets[i], times[i], values[i], times[seen_at], kept[index], core_entry.fall));
+          else if (later && values[i] != 0)
+            fail("H3 snapshot registers", $sformatf("offset %03h read at %0.3f ns gives %08h after STATUS.core_in_reset read 1 at %0.3f ns, expected 0",
+                                                    offsets[i], times[i], values[i], times[seen_at]));
+          else if (!earlier && !later && values[i] != kept[index] && values[i] != 0)
+            fail("H3 snapshot registers", $sformatf("offset %03h read at %0.3f ns gives %08h, neither the last snapshot %08h nor 0",
+                                                    offsets[i], times[i], values[i], kept[index]));
+        end
+      if (failed) return;
+
+      // UNTIL THE NEXT SNAPSHOT
+      wait_node_quiet();
+      wait_cycles(CCLK, 300);
+      for (int i = 0; i < 8; i++) begin
+        ring_read(HIT_LO_OFFSET + 12'(i), data);
+        if (data != 0)
+          fail("H3 snapshot registers", $sformatf("offset %03h reads %08h after the cclk reset and before the next snapshot, expected 0", HIT_LO_OFFSET + 12'(i), data));
+      end
+      take_snapshot();
+      last = snapshots[snapshots.size() - 1];
+      if (!failed && (!last.complete || last.value[2] == 0))
+        fail("H3 snapshot registers", "the snapshot after the cclk reset does not read the literal counter");
+      if (failed) return;
+      $display("%s: STATUS.core_in_reset read 1 from %0.3f ns", active_case, times[seen_at]);
+      active_case = "";
+    endtask
+
+    task automatic snapshot_reset_cases();
+      gap_low = 0;
+      gap_high = 2;
+      inner_gap_percent = 0;
+      ready_mode = READY_ALWAYS;
+      traffic_on = 1'b1;
+      wait_cycles(CCLK, 200);
+      for (int step = 0; step < 20 && !failed; step++) snapshot_reset_case(real'(step) * 1.0 + 0.25);
+    endtask
+
+    // RELEASE 4.0: RE-ALIGNMENT AFTER OVERLAPPING RESETS
+    // Both pointers are set to 13 and the trace writer stalls until the
+    // buffer is full, 31 flits waiting with the read pointer at 16 and the
+    // write pointer at 47. fclk_rst_n is low for 40 cycles, so the writer
+    // steps back toward the reader, and cclk_rst_n falls at the given time
+    // after its rise, while the reader halts. Each pointer must move at most
+    // one count per sample on the other side, which the RTL assertions on
+    // the synchronized pointers check, and tracing must resume within the
+    // bound for overlapping resets.
+    task automatic realign_case(realtime offset);
+      ResetEvent front;
+      realtime bound;
+      int from;
+      int first;
+      active_case = $sformatf("H2 re-alignment, cclk reset falling %0.2f ns after fclk_rst_n rises", offset);
+      ready_mode = READY_ALWAYS;
+      traffic_on = 1'b0;
+      wait_traffic_idle();
+      wait_traced(3000.0);
+      while (ring_queue.size() > 0) @(negedge rclk);
+
+      // BOTH POINTERS TO 13
+      @(posedge fclk);
+      #(0.3 * fclk_period);
+      assert_reset(FCLK);
+      assert_reset(CCLK);
+      #(60.0);
+      release_reset(CCLK);
+      release_reset(FCLK);
+      from = sent.size();
+      bound = service_bound(1'b1, 1'b0);
+      for (int i = 0; i < 13; i++) begin
+        SentFlit item = make_item(CONTENT_RANDOM);
+        item.gap = 2;
+        if (i == 0) item.not_before = bound;
+        send_directed(item);
+      end
+      wait_traffic_idle();
+      wait_traced(3000.0);
+      for (int i = from; i < sent.size(); i++)
+        if (sent[i].state != TRACED) fail("H2 re-alignment setup", $sformatf("flit %0d of the 13 that set the pointers was not traced", i - from));
+      if (failed) return;
+
+      // FULL BUFFER
+      gap_low = 0;
+      gap_high = 0;
+      inner_gap_percent = 0;
+      ready_mode = READY_LOW;
+      wait_cycles(CCLK, 4);
+      from = sent.size();
+      traffic_on = 1'b1;
+      while (sent.size() < from + 36) @(negedge fclk);
+
+      // RESETS
+      @(posedge fclk);
+      #(0.3 * fclk_period);
+      assert_reset(FCLK);
+      front = reset_log[reset_log.size() - 1];
+      #(40.0 * fclk_period);
+      release_reset(FCLK);
+      #(offset);
+      assert_reset(CCLK);
+      ready_mode = READY_ALWAYS;
+      #(40.0 * cclk_period);
+      release_reset(CCLK);
+      send_at_bound(1'b1, 1'b0);
+      traffic_on = 1'b0;
+      probe_settings(ring_settings(), "H2 re-alignment settings");
+      if (failed) return;
+      first = first_arrival_traced(from, front.rise);
+      if (first < 0) fail("H2 re-alignment recovery", "no record of a flit that arrived after the resets");
+      if (failed) return;
+      $display("%s: first beat 0 accepted %0.1f fclk cycles after fclk_rst_n rose", active_case, (sent[first].beat_time[0] - front.rise) / fclk_period);
+      active_case = "";
+    endtask
+
+    task automatic realign_cases();
+      for (int step = 0; step <= 14 && !failed; step++) realign_case(20.5 + 0.2 * real'(step));
+    endtask
+
+    task automatic test_command_crossing();
+      set_code_weights(10, 2);
+      set_pools(2, 8);
+      start_run();
+      crossing_cases();
+      active_case = "";
+      finish_run();
+    endtask
+
+    task automatic test_snapshot_reset();
+      set_code_weights(10, 2);
+      set_pools(2, 8);
+      start_run();
+      snapshot_reset_cases();
+      active_case = "";
+      finish_run();
+    endtask
+
+    task automatic test_realignment();
+      set_code_weights(10, 2);
+      set_pools(2, 10);
+      start_run();
+      realign_cases();
+      active_case = "";
+      finish_run();
+    endtask
+
     // TEST: ALL RESETS
     task automatic test_reset_all();
       bit [2:0] pairs[3] = '{3'b011, 3'b110, 3'b101};
@@ -4169,6 +4669,7 @@
         wait_cycles(CCLK, random_range(100, 300));
       end
       foreach (d3_counts[c]) if (selected("d3")) d3_writer_reset_in_hold(d3_counts[c], c);
+      if (selected("steps")) step_refusal_cases();
       active_case = "";
       finish_run();
     endtask
@@ -4315,6 +4816,9 @@
       "reset_rclk": bench.test_reset_rclk();
       "reset_all": bench.test_reset_all();
       "leftover_command": bench.test_leftover_command();
+      "command_crossing": bench.test_command_crossing();
+      "snapshot_reset": bench.test_snapshot_reset();
+      "realignment": bench.test_realignment();
       default: bench.fail("setup", $sformatf("unknown test %s", test_name));
     endcase
   end
