diff -Naur a/tb/geneseo_trk_tb.sv b/tb/geneseo_trk_tb.sv
--- a/tb/geneseo_trk_tb.sv	2026-12-24 17:04:41.901761742 +0000
+++ b/tb/geneseo_trk_tb.sv	2026-12-24 17:39:21.857870587 +0000
@@ -8,7 +8,7 @@
   localparam logic [3:0] IR_MBIST = 4'b0011;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
 
-  localparam logic [31:0] IDCODE = 32'h10E5_0001;
+  localparam logic [31:0] IDCODE = 32'h20E5_0001;
 
   // tap states
   localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
@@ -136,6 +136,10 @@
   realtime   last_tck_rise;
   reg [47:0] ring_sent;
   reg        ring_sent_valid;
+  reg        ring_check_pending;
+  reg [31:0] ring_check_value;
+  reg [31:0] ring_check_mask;
+  string     ring_check_label;
 
   // clocks
   initial begin
@@ -175,6 +179,11 @@
   always @(posedge tck)
     last_tck_rise = $realtime;
 
+  // rising tck edges since the release of rst_n
+  int tck_rises;
+  always @(posedge tck)
+    tck_rises = rst_n ? tck_rises + 1 : 0;
+
   // reporting
   task automatic fail(input string message);
     $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
@@ -459,6 +468,12 @@
       if (captured[RING_CORE_IN_RESET])
         fail($sformatf("ring reports core_in_reset although the core completed request %h", ring_sent));
     end
+    if (ring_check_pending) begin
+      ring_check_pending = 1'b0;
+      if ((captured[31:0] & ring_check_mask) != (ring_check_value & ring_check_mask))
+        fail($sformatf("%s: address %h reads %h, expected %h under mask %h",
+                       ring_check_label, ring_sent[43:32], captured[31:0], ring_check_value, ring_check_mask));
+    end
     result = captured[31:0];
     ring_sent = request;
     ring_sent_valid = 1'b1;
@@ -586,6 +601,53 @@
     $fclose(handle);
   endtask
 
+  // rst_n from a case, after which the stream and its marks start again from sample 0. The
+  // first scan sends a read and holds it in Pause-DR, so that its update is taken on the
+  // given tck edge after the release. There it must be dropped, or completed with the data
+  // that the case gives.
+  task automatic case_reset(input [11:0] address, input [31:0] data, input int update_edge,
+                            input bit dropped);
+    reg [255:0] ignored;
+    reg [47:0] request;
+    reg [47:0] captured;
+    if (ring_check_pending)
+      ring_expect(ADDR_ID, IDCODE, 32'hFFFF_FFFF, "before rst_n");
+    assert_reset();
+    #150.0;
+    release_reset();
+    enter_idle();
+    set_ir(IR_RING);
+
+    // Select-DR, Capture-DR, 16 shifts that set bits 47:32, Pause-DR until three edges
+    // before the update, Exit2-DR, Update-DR, Run-Test/Idle
+    request = ring_request(1'b0, address, 32'h0);
+    tap_run(20, 256'b1 | (256'b1 << 18), {237'b0, request[47:32], 3'b0}, ignored);
+    check(tck_rises <= update_edge - 3,
+          $sformatf("bench: the read after rst_n reaches Pause-DR at tck edge %0d", tck_rises));
+    while (tck_rises < update_edge - 3)
+      tap_move(1'b0);
+    tap_move(1'b1);
+    tap_move(1'b1);
+    tap_move(1'b0);
+    check(tck_rises == update_edge,
+          $sformatf("bench: the read after rst_n is updated on tck edge %0d", tck_rises));
+
+    if (dropped) begin
+      ring_scan(request, captured);
+      check(captured[RING_DROPPED] == 1'b1,
+            $sformatf("an update on tck edge %0d after rst_n is not dropped", update_edge));
+      check(captured[RING_CORE_IN_RESET] == 1'b0, "core_in_reset is still set after the initialization");
+    end else begin
+      idle(ring_idle);
+      ring_check_value = data;
+      ring_check_mask = 32'hFFFF_FFFF;
+      ring_check_label = $sformatf("the read on tck edge %0d after rst_n", update_edge);
+      ring_check_pending = 1'b1;
+    end
+    ring_sent = request;
+    ring_sent_valid = 1'b1;
+  endtask
+
   task automatic run_commands();
     int pc;
     int note;
@@ -627,6 +689,17 @@
           note = int'(first);
           $display("note %0d", first);
         end
+        6: begin
+          $display("rst_n at stream sample %0d", driven_index);
+          case_reset(first[11:0], second, int'(third[15:0]), third[31]);
+        end
+        7: begin
+          ring_transfer(ring_request(1'b0, first[11:0], 32'h0), data);
+          ring_check_value = second;
+          ring_check_mask = third;
+          ring_check_label = $sformatf("command %0d after note %0d", pc / 4, note);
+          ring_check_pending = 1'b1;
+        end
         default: fail($sformatf("command %0d has unknown operation %0d", pc / 4, operation));
       endcase
       pc = pc + 4;
@@ -636,17 +709,23 @@
   // a bound on the run from the case's own waits and polls
   function automatic realtime case_time_limit();
     longint samples;
+    longint restarted;
     longint scans;
     samples = 0;
+    restarted = 0;
     scans = 0;
     for (int pc = 0; pc + 3 < COMMAND_DEPTH && command_memory[pc] != 0; pc += 4) begin
       if (command_memory[pc] == 1 && longint'(command_memory[pc + 1]) > samples)
         samples = longint'(command_memory[pc + 1]);
       if (command_memory[pc] == 4)
         samples = samples + POLL_SAMPLES;
+      if (command_memory[pc] == 6) begin
+        restarted = restarted + samples + 20000;
+        samples = 0;
+      end
       scans = scans + 2;
     end
-    return (samples + 20000) * SMP_PERIOD_NS + scans * 100.0 * TCK_PERIOD_NS;
+    return (restarted + samples + 20000) * SMP_PERIOD_NS + scans * 100.0 * TCK_PERIOD_NS;
   endfunction
 
   // DR-5: a line already high at release gives no mark
@@ -1142,8 +1221,10 @@
     tap_state = TEST_LOGIC_RESET;
     current_ir = IR_IDCODE;
     last_tck_rise = 0.0;
+    tck_rises = 0;
     ring_sent = '0;
     ring_sent_valid = 1'b0;
+    ring_check_pending = 1'b0;
     tap_go = 1'b0;
     ring_go = 1'b0;
     for (int i = 0; i < MARK_DEPTH; i++)
