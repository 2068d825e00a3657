--- a/tb/cbr_tb.sv
+++ b/tb/cbr_tb.sv
@@ -116,6 +116,8 @@
   localparam int TEST_MODELS      = 25;
   localparam int TEST_BUFFER      = 26;
   localparam int CASE_MODELS      = 27;
+  localparam int TEST_FREE_RACE   = 28;
+  localparam int CASE_FREE_RACE   = 29;
 
   localparam int CLEAN_PATH   = 0;
   localparam int NEAR_MERGE   = 1;
@@ -2597,6 +2599,7 @@
     run_case(CASE_S3);
     run_case(CASE_HELD_BANKS);
     run_case(CASE_VERSIONS);
+    run_case(CASE_FREE_RACE);
     open_draw(draw);
     fetch_all(draw);
     close_draw(draw);
@@ -3629,6 +3632,112 @@
   endtask
 
   // ==========================================================================
+  // Line freed under a fetch
+  // ==========================================================================
+  // Lane 0 of partition 1 is filled to its last line, so that the one line that a
+  // retire frees is granted at once to an update waiting for it. The draw that
+  // holds the retired version fetches that line and is done on the next edge, so
+  // the line is freed, taken again and rewritten while those fetches are in flight.
+  // Each fetch must still return the line as it was at the draw's bind. The case
+  // runs alone (test free_race) and at the end of the review's race cases.
+  task automatic case_free_race();
+    int      draw [3];
+    int      holder;
+    int      reader;
+    int      lane_lines [$];
+    int      raced;
+    int      waiting;
+    longint  done_tick;
+    for (int l = 0; l < 64; l++)
+      if (l % 4 == 1 && model.lane_of(l) == 0)
+        lane_lines.push_back(l);
+    raced = lane_lines[0];
+    waiting = lane_lines[1];
+
+    for (int trial = 0; trial < 4; trial++) begin
+      pulse_core_reset(16);
+      settle_after_core_reset();
+      start_case($sformatf("free race, trial %0d", trial));
+
+      // Three rounds held by draws, and a fourth that leaves one line free
+      for (int r = 0; r < 4; r++) begin
+        for (int s = 0; s < 8; s++)
+          foreach (lane_lines[i])
+            if (r < 3 || s < 7 || i < lane_lines.size() - 1)
+              push_update(s, lane_lines[i], random_line(), (r % 2) ? '1 : partial_enables());
+        wait_updates_taken();
+        if (r < 3)
+          open_draw(draw[r]);
+      end
+
+      // The holder binds the fourth round, and the raced line of slot 0 is then
+      // replaced in a new version, which takes the last free line
+      open_draw(holder);
+      push_update(0, raced, random_line(), partial_enables());
+      wait_updates_taken();
+      drain();
+      if (model.allocated[1][0] != 256)
+        fail($sformatf("lane 0 of partition 1 holds %0d lines, not 256", model.allocated[1][0]));
+
+      // An update that needs a new line of the lane waits for the freed one
+      push_update(0, waiting, random_line(), partial_enables());
+      wait_cycles(16);
+
+      // Fetches of the raced line, and the done on the edge after the last. The
+      // other port keeps partition 1 busy with fetches of other lines meanwhile, so
+      // that fetches are in flight in the partition when the line's count reaches zero.
+      for (int k = 0; k < 2 + trial; k++)
+        push_fetch(trial % 2, holder, 0, raced);
+      for (int k = 0; k < 32; k++)
+        push_fetch(1 - trial % 2, draw[2], k % 8, lane_lines[(k + 1) % 8]);
+      while ((trial % 2 == 0) ? fetch_queue0.size() > 0 : fetch_queue1.size() > 0)
+        @(stepped);
+      push_done(holder);
+      done_tick = tick + 1;
+      wait_updates_taken();
+      drain();
+
+      // The freed line holds the waiting update
+      open_draw(reader);
+      push_fetch(0, reader, 0, waiting);
+      push_fetch(1, reader, 0, raced);
+      close_draw(reader);
+      check_status($sformatf("free race, trial %0d", trial));
+      foreach (draw[r])
+        close_draw(draw[r]);
+      drain();
+      $display("bench: free race trial %0d: done at cycle %0d", trial, done_tick);
+    end
+  endtask
+
+`ifdef FREE_RACE_PROBE
+  // Events of lane 0 of partition 1 for the record of the race, by cycle
+  always @(posedge clk) begin
+    if (test_name == "free_race") begin
+      if (dut.u_part1.u_input.fq_valid_q)
+        $display("probe %0d: fetch at the pin register, entry line %0d", tick, dut.u_part1.fetch_line);
+      if (dut.u_part1.u_input.rd_valid_q)
+        $display("probe %0d: decrement at the pin register, line %0d", tick, dut.u_part1.count_line);
+      if (dut.u_part1.u_count.free_valid)
+        $display("probe %0d: line %0d into the bitmap", tick, dut.u_part1.u_count.free_line);
+      if (dut.u_part1.fl_valid)
+        $display("probe %0d: grant of line %0d", tick, dut.u_part1.fl_line);
+      if (dut.u_part1.u_input.mq_valid_q)
+        $display("probe %0d: merge at the pin register, line %0d", tick, dut.u_part1.merge_line);
+      if (dut.u_part1.g_lane[0].u_lane.sram_we)
+        $display("probe %0d: sub-bank write, row %0d", tick, dut.u_part1.g_lane[0].u_lane.sram_addr);
+      if (dut.u_part1.g_lane[0].u_lane.sram_ce && !dut.u_part1.g_lane[0].u_lane.sram_we)
+        $display("probe %0d: sub-bank read, row %0d", tick, dut.u_part1.g_lane[0].u_lane.sram_addr);
+      if (dut.u_part1.fr_valid)
+        $display("probe %0d: return at the return pin register", tick);
+      for (int p = 0; p < 2; p++)
+        if (fch_ret_valid[p])
+          $display("probe %0d: return at fch%0d", tick, p);
+    end
+  end
+`endif
+
+  // ==========================================================================
   // Case processes
   // ==========================================================================
   // Tests and long cases run in processes of their own, one at a time, so that
@@ -3863,6 +3972,22 @@
     end
   end
 
+  initial begin
+    forever begin
+      wait (test_request == TEST_FREE_RACE);
+      run_case(CASE_FREE_RACE);
+      test_request = 0;
+    end
+  end
+
+  initial begin
+    forever begin
+      wait (case_request == CASE_FREE_RACE);
+      case_free_race();
+      case_request = 0;
+    end
+  end
+
   // ==========================================================================
   // Run
   // ==========================================================================
@@ -3910,6 +4035,7 @@
       case (test_name)
         "workload", "churn":          watchdog_cycles = 15000;
         "directed", "races":          watchdog_cycles = 30000;
+        "free_race":                  watchdog_cycles = 30000;
         "buffer":                     watchdog_cycles = 80000;
         "random":                     watchdog_cycles = 4000 * seed_list.size() * (phases + 2);
         "ecc":                        watchdog_cycles = 55000;
@@ -3947,6 +4073,7 @@
       "races":       run_test(TEST_RACES);
       "models":      run_test(TEST_MODELS);
       "buffer":      run_test(TEST_BUFFER);
+      "free_race":   run_test(TEST_FREE_RACE);
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
 
