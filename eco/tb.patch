diff -ruN a/tb/line_scheduler_tb.sv b/tb/line_scheduler_tb.sv
--- a/tb/line_scheduler_tb.sv
+++ b/tb/line_scheduler_tb.sv
@@ -2802,7 +2802,7 @@
 
   task automatic run_mbist(bit with_fault);
     logic [9:0] expected;
-    cycle_limit = 2 * MBIST_CYCLES + 20000;
+    cycle_limit = 4 * MBIST_CYCLES + 32000;
     start_block(test_settings());
     expected = expected_bist_fail();
     if (!with_fault) begin
@@ -2831,10 +2831,95 @@
     u_host.ready_mode = READY_ALWAYS;
     offer_streams(200, 12, 1, 6, 20, 200, 500);
     wait_drained(6000, "after BIST in mid-traffic");
+    check_read_bound();
     bist_cut_short();
     final_checks();
   endtask
 
+  // Test mode
+
+  // With cpl_ready held low the output register, its skid and the two queue
+  // slots hold four beats, and every later beat waits in the return buffer.
+  localparam int HELD_BEATS = 4;
+  localparam int HELD_LINES = 24;
+  localparam logic [9:0] ALL_MACROS = 10'h3FF;
+
+  // Lines returned while cpl_ready is held low. test_mode takes one value
+  // while the beats arrive and another before the completions leave. Every
+  // column read has left before test mode is set, because the group table
+  // and MSHR reads then read all ones too and would steer the requests.
+  task automatic return_held_lines(logic arrival_mode, logic departure_mode, string what);
+    longint bound_before;
+    int waited;
+    int bound_expected;
+    u_host.ready_mode = READY_HELD;
+    u_channel.hold_data = 1'b1;
+    for (int index = 0; index < HELD_LINES; index++) begin
+      u_host.push(line_of(index % NUM_DIES, index % PLANES, random_row(), 7 * index + 3), 20);
+    end
+    waited = 0;
+    while ((u_channel.columns_waiting() < HELD_LINES || !u_host.idle()) && waited < 3000) begin
+      next_cycle();
+      waited++;
+    end
+    check(u_channel.columns_waiting() == HELD_LINES && model.waiting_column_reads() == 0,
+          $sformatf("%s: %0d of %0d column reads reached the channel", what, u_channel.columns_waiting(), HELD_LINES));
+
+    // Beats arrive
+    test_mode = arrival_mode;
+    wait_cycles(4);
+    u_channel.hold_data = 1'b0;
+    waited = 0;
+    while (u_channel.columns_waiting() > 0 && waited < 1000) begin
+      next_cycle();
+      waited++;
+    end
+    wait_cycles(16);
+    check(model.arrivals.size() == 2 * HELD_LINES && cpl_valid === 1'b1,
+          $sformatf("%s: %0d of %0d beats arrived, cpl_valid %b", what, model.arrivals.size(), 2 * HELD_LINES, cpl_valid));
+
+    // Completions leave
+    test_mode = departure_mode;
+    model.read_bound = departure_mode;
+    model.held_beats = HELD_BEATS;
+    bound_before = model.bound_beats;
+    wait_cycles(4);
+    u_host.ready_mode = READY_ALWAYS;
+    wait_drained(2000, what);
+    bound_expected = departure_mode ? 2 * HELD_LINES - HELD_BEATS : 0;
+    check(model.bound_beats - bound_before == bound_expected,
+          $sformatf("%s: %0d beats left through the return buffer in test mode, %0d expected", what,
+                    model.bound_beats - bound_before, bound_expected));
+    model.read_bound = 1'b0;
+    test_mode = 1'b0;
+    wait_cycles(4);
+  endtask
+
+  // Read bound at the ports, from an idle block
+  task automatic check_read_bound();
+    // Return lane
+    return_held_lines(1'b0, 1'b1, "test mode set before the return buffer reads");
+    return_held_lines(1'b1, 1'b0, "test mode cleared before the return buffer reads");
+
+    // March C- reads zeros in every macro, so each one fails in test mode
+    test_mode = 1'b1;
+    run_bist(ALL_MACROS, "BIST in test mode");
+    test_mode = 1'b0;
+    run_bist(10'h000, "BIST after test mode");
+
+    offer_streams(100, 12, 1, 6, 20, 200, 500);
+    wait_drained(4000, "after test mode");
+  endtask
+
+  task automatic run_test_mode_bound();
+    cycle_limit = 2 * MBIST_CYCLES + 12000;
+    start_block(test_settings());
+    offer_streams(60, 12, 1, 6, 20, 200, 500);
+    wait_drained(4000, "before test mode");
+    check_read_bound();
+    final_checks();
+  endtask
+
   // Run start
   // Each run is a process of its own, which the setup below starts. The simulator inlines every task that a
   // process calls, and one process that called every run compiled to a single function of 169,000 lines.
@@ -2855,7 +2940,8 @@
     if (!period_valid) begin
       finish_run();
     end else if (!(test_name inside {"workload", "latency", "merge", "deadline", "resources", "errors", "ring",
-                                     "reset_core", "reset_ring", "reset_random", "mbist", "mbist_fault"})) begin
+                                     "reset_core", "reset_ring", "reset_random", "mbist", "mbist_fault",
+                                     "test_mode_bound"})) begin
       fail_check($sformatf("no run named %s", test_name));
       finish_run();
     end else begin
@@ -2958,5 +3044,13 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (run_started);
+    if (test_name == "test_mode_bound") begin
+      run_test_mode_bound();
+      finish_run();
+    end
+  end
 
 endmodule
diff -ruN a/tb/reference_model.sv b/tb/reference_model.sv
--- a/tb/reference_model.sv
+++ b/tb/reference_model.sv
@@ -169,6 +169,12 @@
     int line_request = -1;
     int line_transfer = -1;
 
+    // Test mode. The return buffer then reads all ones, and only the beats
+    // that had already passed it keep their data.
+    bit read_bound = 1'b0;
+    int held_beats = 0;
+    longint bound_beats = 0;
+
     // Credits
     int block_credits = 0;
     int data_credits = 0;
@@ -775,6 +781,15 @@
       if (!beat) request.data_arrived_at = arrival.at;
       check(error == arrival.error,
             $sformatf("tag 0x%03x beat %0d has cpl_error %0d, its data beat had data_error %0d", request.tag, beat, error, arrival.error));
+      if (read_bound && held_beats > 0) begin
+        held_beats--;
+      end else if (read_bound) begin
+        bound_beats++;
+        check(data == '1,
+              $sformatf("tag 0x%03x beat %0d: cpl_data has %0d bits that are not 1, the return buffer reads all ones in test mode",
+                        request.tag, beat, 256 - $countones(data)));
+        return;
+      end
       if (!arrival.error) begin
         expected = line_payload(int'(request.fields.die), int'(request.fields.plane), request.fields.row,
                                 int'(request.fields.column), beat);
