--- a/tb/minv_tb.sv
+++ b/tb/minv_tb.sv
@@ -700,6 +700,7 @@
 
   logic [31:0] register_image [0:7];
   logic        register_enable;
+  logic [31:0] control_at_reset;
 
   // One agent process makes every access. It drives and samples at falling
   // edges, away from the edge the block uses. With now set it raises the
@@ -951,6 +952,11 @@
       lanes = 2;
     end
     frame_cycles = 128 / lanes;
+
+    // ENABLE resets to 0, so every run sets it before it offers a packet.
+    // The registers run checks the value read here.
+    reg_read(ADDR_CONTROL, control_at_reset);
+    reg_write(ADDR_CONTROL, 32'h1);
     wait_ready_high(ENABLE_CYCLES);
   endtask
 
@@ -1091,7 +1097,10 @@
 
     unmapped = '{8'h14, 8'h18, 8'h1C, 8'h40, 8'h44, 8'h60, 8'h80, 8'hC0, 8'hFC};
 
-    // Reset values
+    // Reset values, CONTROL as read before start-up set ENABLE
+    if (control_at_reset !== 32'h0) begin
+      fail($sformatf("CONTROL read %08x after both resets, expected 00000000", control_at_reset));
+    end
     reg_expect(ADDR_ID, 32'h4D49_0000 + lanes);
     reg_expect(ADDR_CONTROL, 32'h1);
     reg_expect(ADDR_CLEAR, 32'h0);
@@ -1453,6 +1462,8 @@
 
   task automatic run_register_resets();
     logic [31:0] data;
+    int          cut_tone;
+    int          split;
 
     use_set(1);
     queue_tones(CATEGORY_PIVOT, 4, 1);
@@ -1461,26 +1472,57 @@
     wait_drain();
     counter_expect(ADDR_PIVOT, 32'd2);
 
-    // Quiet reset: registers and counters return to reset values, and the
-    // regularization terms to zero
+    // Quiet reset: registers and counters return to reset values, ENABLE
+    // and the regularization terms to zero
     reg_reset_and_read(1'b1, ADDR_LAMBDA + 8'd8, 32'h0);
-    register_enable = 1'b1;
+    register_enable = 1'b0;
     expect_registers(0);
     reg_expect(ADDR_PIVOT, 32'h0);
     reg_expect(ADDR_DROP, 32'h0);
     wait_image();
     core_mask = 1 << 0;
+
+    // ENABLE must be set again before the next tones
+    reg_write(ADDR_CONTROL, 32'h1);
+    register_enable = 1'b1;
     queue_tones(CATEGORY_RANDOM, 8, 4);
     wait_drain();
 
-    // Mid-traffic resets do not touch tones in flight
+    // Mid-traffic resets do not touch tones in flight. The packet in
+    // reception is held open across the reset and the image after it, and
+    // must still be received with the terms it started with. Later packets
+    // wait for ENABLE.
     ready_mode = READY_RANDOM;
     ready_percent = 60;
     for (int round = 0; round < 3; round++) begin
+      use_set(1 + round % 2);
+      cut_tone = category_tone(CATEGORY_RANDOM, 50 + round);
+      split = (round == 0) ? 1 : 4 * round;
       queue_tones(CATEGORY_RANDOM, 17 * round, 12);
-      repeat (200 + draw(600)) @(posedge clk);
-      reg_reset_and_read(round % 2 == 0, ADDR_CONTROL, 32'h1);
+      for (int beat = 0; beat < split; beat++) begin
+        queue_beat(cut_tone, beat, beat == 0, 1'b0, cut_tone, 0);
+      end
+      wait (frame_state == FRAME_PACKET && frame_tone == cut_tone && frame_beats == split);
+      repeat (draw(4)) @(posedge clk);
+      reg_reset_and_read(round % 2 == 0, ADDR_CONTROL, 32'h0);
+      register_enable = 1'b0;
+      core_mask = 1 << 0;
+      wait_image();
+      for (int beat = split; beat < tone_beats; beat++) begin
+        queue_beat(cut_tone, beat, 1'b0, beat == tone_beats - 1, cut_tone, 0);
+      end
+      queue_tones(CATEGORY_RANDOM, 17 * round + 12, 3);
+      wait (frame_state != FRAME_PACKET);
+      if (last_accepted_tone != cut_tone) begin
+        fail($sformatf("packet of case %0d in reception at a register reset was not received", cut_tone));
+      end
+      expect_closed("a register reset in mid-packet");
+      reg_write(ADDR_CONTROL, 32'h1);
+      register_enable = 1'b1;
       wait_drain();
+      if (tones_checked != tones_accepted) begin
+        fail($sformatf("only %0d of %0d accepted tones left the engine", tones_checked, tones_accepted));
+      end
     end
 
     // Terms in force at a mid-traffic reset apply until the new image
@@ -1496,6 +1538,9 @@
         core_mask = 1 << 0;
       end
     join
+
+    // ENABLE is 0 after the reset, so the tones still queued wait for it
+    reg_write(ADDR_CONTROL, 32'h1);
     queue_tones(CATEGORY_RANDOM, 50, 4);
     wait_drain();
 
@@ -1512,6 +1557,10 @@
     reg_expect(ADDR_LAMBDA + 8'd28, lambda_mem[8+7]);
     reg_expect(ADDR_LAMBDA, 32'h0);
     reg_write(ADDR_LAMBDA + 8'd28, 32'h0);
+
+    // ENABLE is 0 after the reset, and is set for the last tones
+    reg_expect(ADDR_CONTROL, 32'h0);
+    reg_write(ADDR_CONTROL, 32'h1);
     wait_image();
     queue_tones(CATEGORY_RANDOM, 60, 2);
   endtask
@@ -1549,6 +1598,12 @@
           end
         end
       join
+
+      // ENABLE is 0 after both resets, so the tones still queued wait until
+      // it is set
+      reg_expect(ADDR_CONTROL, 32'h0);
+      expect_closed("both resets");
+      reg_write(ADDR_CONTROL, 32'h1);
       register_enable = 1'b1;
       queue_tones(CATEGORY_RANDOM, 40 + round, 3);
       wait_drain();
@@ -1597,16 +1652,21 @@
     end
     wait_drain();
 
-    // ENABLE written to 0, register reset at each reg_clk cycle after it:
-    // ENABLE returns to 1
+    // ENABLE set again after 0, register reset at each reg_clk cycle after
+    // the write: ENABLE returns to 0 and the feeder closes, whether or not
+    // the written image reached the core first
     for (int offset = 0; offset < 12; offset++) begin
       reg_write(ADDR_CONTROL, 32'h0);
+      wait_image();
+      queue_tone(category_tone(CATEGORY_RANDOM, offset + 20), 0, 0);
+      reg_write(ADDR_CONTROL, 32'h1);
       repeat (offset) @(posedge reg_clk);
       reg_reset();
-      queue_tone(category_tone(CATEGORY_RANDOM, offset + 20), 0, 0);
-      wait_ready_high(ENABLE_CYCLES);
+      wait (frame_state != FRAME_PACKET);
+      expect_closed($sformatf("a register reset %0d cycles after ENABLE was set", offset));
+      reg_expect(ADDR_CONTROL, 32'h0);
+      reg_write(ADDR_CONTROL, 32'h1);
       wait_input_sent();
-      reg_expect(ADDR_CONTROL, 32'h1);
     end
     wait_drain();
 
@@ -1622,11 +1682,12 @@
     end
 
     // Register reset at each reg_clk cycle after the last write: the terms
-    // return to zero
+    // return to zero. ENABLE does too, so it is set again for the next tone.
     for (int offset = 0; offset < 2 * round_count; offset++) begin
       program_set(1 + offset % 2);
       repeat (offset) @(posedge reg_clk);
       reg_reset();
+      reg_write(ADDR_CONTROL, 32'h1);
       wait_image();
       core_mask = 1 << 0;
       queue_tone(category_tone(CATEGORY_RANDOM, offset + 40), 0, 0);
@@ -1639,6 +1700,149 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Run: ENABLE across resets
+  // --------------------------------------------------------------------------
+
+  localparam int RESET_REGISTER = 0;
+  localparam int RESET_CORE     = 1;
+  localparam int RESET_BOTH     = 2;
+
+  function automatic string reset_name(input int kind);
+    case (kind)
+      RESET_REGISTER: return "a register reset";
+      RESET_CORE:     return "a core reset";
+      default:        return "both resets";
+    endcase
+  endfunction
+
+  // One reset or both, then an access to CONTROL raised in the first cycle
+  // after the last pin rises. With core_last the core reset starts late
+  // enough to end after the register reset.
+  task automatic reset_and_access(input int kind, input bit core_last, input bit write,
+                                  input logic [31:0] data, output logic [31:0] read_data);
+    realtime release_time;
+    fork
+      if (kind != RESET_REGISTER) begin
+        if (core_last) begin
+          wait (reg_rst_n === 1'b0);
+          #(REG_PERIOD_NS * 4.5);
+        end
+        core_reset(1'b0, -1, (kind == RESET_BOTH) ? 1 << 0 : 0);
+      end
+      if (kind != RESET_CORE) begin
+        reg_reset();
+      end
+    join
+    reg_access(write, ADDR_CONTROL, data, 1'b1, read_data);
+
+    release_time = (core_release_time > reg_release_time) ? core_release_time : reg_release_time;
+    if (agent_ack_time - release_time > (REG_REOPEN_CYCLES + 0.5) * REG_PERIOD_NS + 0.01) begin
+      fail($sformatf("reg_ack %0.1f ns after %s", agent_ack_time - release_time, reset_name(kind)));
+    end
+  endtask
+
+  task automatic run_enable_resets();
+    int          kind;
+    int          set;
+    int          tone;
+    int          accepted;
+    int          accepted_beats;
+    int          checked;
+    logic [31:0] data;
+    logic [31:0] expected;
+
+    // CONTROL read in the first cycle after each reset, in mid-traffic:
+    // register, core with ENABLE 1, core with ENABLE 0, both, both with the
+    // core reset ending last
+    ready_mode = READY_RANDOM;
+    ready_percent = 70;
+    for (int round = 0; round < 5; round++) begin
+      kind = (round < 3) ? ((round + 1) / 2) : RESET_BOTH;
+      set = 1 + round % 2;
+      use_set(set);
+      queue_tones(CATEGORY_RANDOM, 11 * round, 8);
+      repeat (150 + draw(300)) @(posedge clk);
+      if (round == 2) begin
+        reg_write(ADDR_CONTROL, 32'h0);
+        register_enable = 1'b0;
+      end
+      reset_and_access(kind, round == 4, 1'b0, 32'h0, data);
+      if (kind != RESET_CORE) begin
+        register_enable = 1'b0;
+        core_mask = 1 << 0;
+        set = 0;
+      end
+      expected = {31'h0, register_enable};
+      if (data !== expected) begin
+        fail($sformatf("CONTROL read %08x in the first cycle after %s, expected %08x",
+                       data, reset_name(kind), expected));
+      end
+
+      // Queued tones wait until ENABLE is set
+      queue_tone(category_tone(CATEGORY_RANDOM, 40 + round), 0, 0);
+      if (register_enable) begin
+        expect_reopen();
+      end else begin
+        wait (frame_state != FRAME_PACKET);
+        expect_closed(reset_name(kind));
+        reg_write(ADDR_CONTROL, 32'h1);
+        register_enable = 1'b1;
+      end
+      wait_drain();
+      expect_registers(set);
+    end
+
+    // A packet offered after a register reset waits for ENABLE. Terms
+    // written while ENABLE is 0 reach the core with it, so the first packet
+    // after the write uses all of them.
+    ready_mode = READY_HIGH;
+    reg_reset();
+    register_enable = 1'b0;
+    core_mask = 1 << 0;
+    tone = category_tone(CATEGORY_RANDOM, 47);
+    accepted = tones_accepted;
+    checked = tones_checked;
+    queue_tone(tone, 0, 0);
+    expect_closed("a register reset with a packet offered");
+    accepted_beats = beats_accepted;
+    program_set(2);
+    wait_image();
+    if (beats_accepted != accepted_beats) begin
+      fail("feeder took a beat while the terms were written with ENABLE = 0");
+    end
+    reg_expect(ADDR_CONTROL, 32'h0);
+    core_mask = 1 << 2;
+    reg_write(ADDR_CONTROL, 32'h1);
+    register_enable = 1'b1;
+    wait_drain();
+    if (tones_accepted != accepted + 1 || last_accepted_tone != tone || tones_checked != checked + 1) begin
+      fail($sformatf("first packet after ENABLE was set: %0d accepted, %0d checked, last case %0d",
+                     tones_accepted - accepted, tones_checked - checked, last_accepted_tone));
+    end
+
+    // ENABLE set in the first cycle after each reset opens the feeder
+    ready_mode = READY_RANDOM;
+    for (kind = 0; kind < 3; kind++) begin
+      reg_write(ADDR_CONTROL, 32'h0);
+      register_enable = 1'b0;
+      wait_image();
+      tone = category_tone(CATEGORY_RANDOM, 50 + kind);
+      queue_tone(tone, 0, 0);
+      reset_and_access(kind, kind == RESET_BOTH, 1'b1, 32'h1, data);
+      register_enable = 1'b1;
+      if (kind != RESET_CORE) begin
+        core_mask = 1 << 0;
+      end
+      wait_ready_high(ENABLE_CYCLES);
+      wait_drain();
+      if (last_accepted_tone != tone) begin
+        fail($sformatf("tone offered across %s with ENABLE set after it was not taken", reset_name(kind)));
+      end
+      reg_expect(ADDR_CONTROL, 32'h1);
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
   // Main
   // --------------------------------------------------------------------------
 
@@ -1749,6 +1953,7 @@
       "register_resets": watchdog_cycles = 40000;
       "joint_resets":    watchdog_cycles = 40000;
       "transfer_resets": watchdog_cycles = 80000;
+      "enable_resets":   watchdog_cycles = 40000;
       default: begin
         $display("ERROR unknown test %s", test_name);
         $display("BENCH FAIL");
@@ -1777,6 +1982,7 @@
       "core_resets":     run_core_resets();
       "register_resets": run_register_resets();
       "joint_resets":    run_joint_resets();
+      "enable_resets":   run_enable_resets();
       default:           run_transfer_resets();
     endcase
     finish_run();
