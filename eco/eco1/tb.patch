diff --git a/tb/hpd_tb.sv b/tb/hpd_tb.sv
index c0713f7..ff2b51f 100644
--- a/tb/hpd_tb.sv
+++ b/tb/hpd_tb.sv
@@ -1560,6 +1560,7 @@ module hpd_tb;
   task automatic variant_check_open(int p, int variant, int setup, int shape, string what);
     logic [31:0] status;
     rd(A_PART_STATUS + 16'(4 * p), status);
+    info($sformatf("%s: partition %0d %s", what, p, status[17:16] != 0 ? "skipped" : "captured"));
     missed_q[p]  = status[16];
     aborted_q[p] = status[17];
     variant_check(p, variant, setup, shape, status[17:16] != 0 ? 2'b00 : 2'b11, what);
@@ -2224,15 +2225,20 @@ module hpd_tb;
   endtask
 
   // One variant firing on setup 0, shape 0 with every partition checked; the
-  // partitions in skipped must have skipped both lanes.
-  task automatic variant_loop(int variant, logic [3:0] skipped = 4'h0, string what = "");
+  // partitions in skipped must have skipped both lanes, and those in open may
+  // have either skipped or updated both.
+  task automatic variant_loop(int variant, logic [3:0] skipped = 4'h0, string what = "",
+                              logic [3:0] open = 4'h0);
     longint base;
     longint seen;
     base = next_base(16);
     variant_fire(base, variant);
     wait_loops(loops_q + 1, base + 2600, seen);
     for (int p = 0; p < partitions; p++)
-      variant_check(p, variant, 0, 0, skipped[p] ? 2'b00 : 2'b11, what);
+      if (open[p])
+        variant_check_open(p, variant, 0, 0, what);
+      else
+        variant_check(p, variant, 0, 0, skipped[p] ? 2'b00 : 2'b11, what);
   endtask
 
   // ------------------------------------------------------------------
@@ -2526,7 +2532,7 @@ module hpd_tb;
     variant_loop(3, 4'h0, "last loop");
     variant_coefs(0);
 
-    // monitor reset of partition 0 while RUN is 0 and the gates are closed
+    // monitor resets of every partition while RUN is 0 and the gates are closed
     base = next_base(16);
     variant_fire(base, 0);
     wait_edge(base + 40);
@@ -2537,19 +2543,429 @@ module hpd_tb;
     variant_coefs(0);
     wr(A_CTRL, ctrl_word(0, 0, 0, 0, var_lane[0], var_lane[1]));
     wait_cycles(60);
-    mon_reset_len[0] = 100000;
-    mon_reset_at[0]  = now_ps();
+    for (int p = 0; p < partitions; p++) begin
+      mon_reset_len[p] = 100000 + 40000 * p;
+      mon_reset_at[p]  = now_ps();
+    end
     wait_resets_done();
     wait_cycles(200);
 
-    // The release waits behind the closed gate, so the arm of the write that
-    // sets RUN and ADAPT still finds the monitor side of partition 0 in reset.
+    // The releases wait behind the closed gates, and the arm waits for them.
     wr(A_CTRL, ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1]));
-    missed_q[0] = 1'b1;
-    variant_loop(1, 4'h1, "monitor reset released behind the closed gate of partition 0");
-    wr(A_PART_STATUS, 32'h0001_0000);
+    variant_loop(1, 4'h0, "monitor reset released behind the closed gate");
     variant_coefs(0);
     variant_loop(2, 4'h0, "after the idle monitor reset");
+    variant_coefs(0);
+
+    // monitor resets released against the wake
+    release_sweep();
+    release_behind_gate(0, 1);
+    release_behind_gate(2, 3);
+    wr(A_CTRL, ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1]));
+    wait_armed("after the monitor resets against the wake");
+
+    wake_checks();
+  endtask
+
+  // ------------------------------------------------------------------
+  // Test: reset_mon, arm wait after a wake
+  // ------------------------------------------------------------------
+  // One checked loop with ADAPT cleared during it, then RUN cleared, so the
+  // gates are closed on return.
+  task automatic loop_to_idle(int variant, string what, logic [3:0] open = 4'h0);
+    longint base;
+    longint seen;
+    base = next_base(16);
+    variant_fire(base, variant);
+    wait_edge(base + 40);
+    wr(A_CTRL, ctrl_word(1, 0, 0, 0, var_lane[0], var_lane[1]));
+    wait_loops(loops_q + 1, base + 2600, seen);
+    for (int p = 0; p < partitions; p++)
+      if (open[p])
+        variant_check_open(p, variant, 0, 0, what);
+      else
+        variant_check(p, variant, 0, 0, 2'b11, what);
+    variant_coefs(0);
+    wr(A_CTRL, ctrl_word(0, 0, 0, 0, var_lane[0], var_lane[1]));
+    wait_cycles(200);
+  endtask
+
+  task automatic wait_armed(string what);
+    logic [31:0] status;
+    for (int n = 0; n < 8; n++) begin
+      read_seq(status);
+      if (!status[0] || status[15:8] != 8'(loops_q))
+        fail($sformatf("SEQ_STATUS %s is 0x%08h, expected BUSY and %0d loops", what, status, loops_q));
+      if (status[1])
+        return;
+    end
+    fail($sformatf("loop not armed %s", what));
+  endtask
+
+  // A CTRL write and the SEQ_STATUS read pipelined behind it. In every phase
+  // of hclk against clk_core the read lands a few cycles before a waking
+  // write's arm, and one hclk cycle later would miss the wait.
+  task automatic write_then_status(logic [31:0] ctrl, output logic [31:0] status);
+    xq.delete();
+    xq.push_back(xfer(1, A_CTRL, ctrl));
+    xq.push_back(xfer(0, A_SEQ_STATUS));
+    run_queue("CTRL write and SEQ_STATUS read");
+    status = xq[1].rdata;
+  endtask
+
+  localparam int WAKE_STROBES    = 0;
+  localparam int WAKE_HRESET     = 1;
+  localparam int WAKE_CORE_RESET = 2;
+  localparam int WAKE_ALONE      = 3;
+
+  function automatic int wake_element();
+    int held;
+    held = 0;
+    while (held == var_lane[0] || held == var_lane[1])
+      held++;
+    return held;
+  endfunction
+
+  // The CTRL write that sets RUN and ADAPT from idle. A non-lane element held
+  // high across it starts its playback at the edge where RUN is set, and the
+  // action follows as soon as that playback shows on wave_out, well inside
+  // the arm wait: lane strobes in every partition, hresetn, rst_core_n or none.
+  task automatic waking_write(int action, output longint run_edge, output longint action_edge);
+    xfer_t r;
+    int    held;
+    int    first;
+    held  = wake_element();
+    first = -1;
+    for (int n = 255; n >= 0; n--)
+      if (sram_wave[held][n] != 0)
+        first = n;
+    if (!sram_known[held] || first < 0 || first > 2)
+      fail($sformatf("testbench has no early nonzero sample of element %0d", held));
+    ignore_element[held] = 1'b1;
+    fire_hold[held]      = 1'b1;
+    wait_cycles(4);
+    run_edge    = NONE;
+    action_edge = NONE;
+    fork
+      access(1, A_CTRL, ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1]), r);
+      begin
+        for (int n = 0; n < 200 && run_edge == NONE; n++) begin
+          @(negedge clk_core);
+          if (wave_out[16 * held +: 16] != 0)
+            run_edge = cyc - 8 - first;
+        end
+        if (run_edge != NONE) begin
+          run_q = 1'b1;
+          if (action == WAKE_STROBES) begin
+            action_edge = cyc + 2;
+            for (int p = 0; p < partitions; p++) begin
+              strobe(8 * p + var_lane[0], action_edge);
+              strobe(8 * p + var_lane[1], action_edge);
+              var_slot[p] = adc_add(p, action_edge, ADC_FILE, 2, 8 * p + var_lane[0], 8 * p + var_lane[1],
+                                    VAR_FILE, 4 * ADC_COUNT, 5 * ADC_COUNT);
+            end
+          end
+          else if (action != WAKE_ALONE) begin
+            action_edge = cyc;
+            if (action == WAKE_HRESET) begin
+              hreset_len = 100000;
+              hreset_at  = now_ps();
+            end
+            else begin
+              core_reset_len = 100000;
+              core_reset_at  = now_ps();
+            end
+          end
+        end
+      end
+    join
+    fire_hold[held] = 1'b0;
+    if (run_edge == NONE) begin
+      fail($sformatf("element %0d held high across the waking write did not play", held));
+      ignore_element[held] = 1'b0;
+      return;
+    end
+    if (action_edge == NONE)
+      info($sformatf("RUN set at edge %0d", run_edge));
+    else
+      info($sformatf("RUN set at edge %0d, action at edge %0d", run_edge, action_edge));
+
+    // The write has set RUN. hresetn drops its response, and rst_core_n ends
+    // it with ERROR and sets HSTATUS.ABORT if the response was still due.
+    if (action == WAKE_STROBES || action == WAKE_ALONE) begin
+      if (r.error || !r.done)
+        fail("CTRL write that wakes the sequencer failed");
+      strobe_seen(held, run_edge);
+    end
+    else begin
+      wait_resets_done();
+      ahb_abort = 1'b0;
+      if (action == WAKE_HRESET)
+        abort_q = 1'b0;
+      else if (r.error)
+        abort_q = 1'b1;
+    end
+    if (action != WAKE_CORE_RESET) begin
+      shadow_write(A_CTRL, ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1]));
+      if (action == WAKE_HRESET)
+        strobe_seen(held, run_edge);
+    end
+    ignore_element[held] = 1'b0;
+  endtask
+
+  task automatic wake_checks();
+    logic [31:0] status;
+    longint      base;
+    longint      seen;
+    longint      run_edge;
+    longint      action_edge;
+
+    // wake with nothing pending
+    loop_to_idle(3, "before the wakes");
+    write_then_status(ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1]), status);
+    if (status[1:0] != 2'b01 || status[15:8] != 8'(loops_q))
+      fail($sformatf("SEQ_STATUS in the arm wait is 0x%08h, expected BUSY without ARMED", status));
+    wait_armed("after a wake with nothing pending");
+    variant_loop(0, 4'h0, "first loop after a wake with nothing pending");
+    variant_coefs(0);
+
+    // Strobes in the arm wait play but start no capture. Partitions 1 to 3
+    // play across the wake, so only the gate of partition 0 closes, and the
+    // wait must still be counted from the wake.
+    loop_to_idle(1, "before the strobes in the arm wait");
+    wr(A_CTRL, ctrl_word(1, 0, 0, 0, var_lane[0], var_lane[1]));
+    base = next_base(16);
+    for (int e = 8; e < elements; e++)
+      if (e % 8 != var_lane[0] && e % 8 != var_lane[1])
+        strobe(e, base);
+    wait_edge(base + 8);
+    wr(A_CTRL, ctrl_word(0, 0, 0, 0, var_lane[0], var_lane[1]));
+    wait_cycles(40);
+    waking_write(WAKE_STROBES, run_edge, action_edge);
+    if (run_edge > base + 200)
+      fail("testbench woke the sequencer after partitions 1 to 3 stopped playing");
+    if (action_edge - run_edge > 12)
+      fail($sformatf("testbench lane strobes %0d cycles after RUN, not inside the arm wait", action_edge - run_edge));
+    wait_armed("after strobes in the arm wait");
+    wait_edge(action_edge + 270);
+    variant_loop(3, 4'h0, "first firing after strobes in the arm wait");
+    variant_coefs(0);
+
+    // RUN set first, ADAPT later: the gates are open, so the arm takes one cycle
+    loop_to_idle(2, "before RUN is set ahead of ADAPT");
+    for (int p = 1; p < partitions; p += 2) begin
+      mon_reset_len[p] = 100000;
+      mon_reset_at[p]  = now_ps();
+    end
+    wait_resets_done();
+    wait_cycles(100);
+    wr(A_CTRL, ctrl_word(1, 0, 0, 0, var_lane[0], var_lane[1]));
+    wait_cycles(100);
+    write_then_status(ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1]), status);
+    if (status[1:0] != 2'b11)
+      fail($sformatf("SEQ_STATUS right after ADAPT was set with RUN already set is 0x%08h", status));
+    variant_loop(0, 4'h0, "RUN set ahead of ADAPT");
+    variant_coefs(0);
+
+    // setup written in the arm wait applies from the next arm
+    loop_to_idle(1, "before the setup change in the arm wait");
+    variant_coefs(3);
+    xq.delete();
+    xq.push_back(xfer(1, A_CTRL, ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1])));
+    xq.push_back(xfer(1, A_CTRL, ctrl_word(1, 1, 3, 0, var_lane[0], var_lane[1])));
+    xq.push_back(xfer(0, A_SEQ_STATUS));
+    run_queue("setup change in the arm wait");
+    if (xq[2].rdata[0] != 1'b1 || xq[2].rdata[20:16] != 5'd0)
+      fail($sformatf("SEQ_STATUS after a setup change in the arm wait is 0x%08h, expected setup 0 shape 0",
+                     xq[2].rdata));
+    wait_armed("after a setup change in the arm wait");
+    variant_loop(2, 4'h0, "setup changed in the arm wait");
+    read_seq(status);
+    if (status[1:0] != 2'b11 || status[19:16] != 4'd3 || status[20] != 1'b0)
+      fail($sformatf("SEQ_STATUS after the re-arm is 0x%08h, expected setup 3 armed", status));
+    base = next_base(16);
+    variant_fire(base, 1);
+    wait_edge(base + 40);
+    wr(A_CTRL, ctrl_word(1, 0, 3, 0, var_lane[0], var_lane[1]));
+    wait_loops(loops_q + 1, base + 2600, seen);
+    for (int p = 0; p < partitions; p++)
+      variant_check(p, 1, 3, 0, 2'b11, "setup written in the arm wait");
+    variant_coefs(0);
+    wr(A_CTRL, ctrl_word(0, 0, 0, 0, var_lane[0], var_lane[1]));
+    wait_cycles(200);
+
+    // RUN cleared behind the waking write. The clear lands about 17 cycles
+    // after RUN was set, so either the arm is cancelled or it is released.
+    xq.delete();
+    xq.push_back(xfer(1, A_CTRL, ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1])));
+    xq.push_back(xfer(1, A_CTRL, ctrl_word(0, 1, 0, 0, var_lane[0], var_lane[1])));
+    run_queue("RUN cleared in the arm wait");
+    wait_cycles(1000);
+    read_seq(status);
+    if (status[3:0] != 0 || (status[15:8] != 8'(loops_q) && status[15:8] != 8'(loops_q + 1)))
+      fail($sformatf("SEQ_STATUS after RUN was cleared in the arm wait is 0x%08h", status));
+    if (status[15:8] == 8'(loops_q))
+      info("RUN cleared in the arm wait: arm cancelled");
+    else begin
+      info("RUN cleared in the arm wait: the clear came after the arm, which was released");
+      loops_q++;
+      for (int p = 0; p < partitions; p++)
+        missed_q[p] = 1'b1;
+    end
+    for (int p = 0; p < partitions; p++)
+      check_lane_registers(p, 0, 8 * p + var_lane[0], 8 * p + var_lane[1], "after RUN was cleared in the arm wait");
+    for (int p = 0; p < partitions; p++)
+      wr(A_PART_STATUS + 16'(4 * p), 32'h0001_0000);
+
+    // hresetn in the arm wait, with the waking write already performed
+    waking_write(WAKE_HRESET, run_edge, action_edge);
+    rd_check(A_HSTATUS, "after hresetn in the arm wait");
+    rd_check(A_CTRL, "after hresetn in the arm wait");
+    wait_armed("after hresetn in the arm wait");
+    variant_loop(2, 4'h0, "first loop after hresetn in the arm wait");
+    variant_coefs(0);
+
+    // rst_core_n in the arm wait: nothing is armed or counted after it
+    loop_to_idle(3, "before the core reset in the arm wait");
+    waking_write(WAKE_CORE_RESET, run_edge, action_edge);
+    poll_core_ready();
+    reset_values("after a core reset in the arm wait");
+    wr(A_HSTATUS, 32'h2);
+    wait_cycles(400);
+    rd_expect(A_SEQ_STATUS, 32'h0, "400 cycles after a core reset in the arm wait");
+    program_loop(params[P_V_CAP_DELAY], params[P_V_PHASE], params[P_V_GAIN], TIMEOUT_RESET);
+    variant_coefs(0);
+    wr(A_CTRL, ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1]));
+    wait_armed("after a core reset in the arm wait");
+    variant_loop(1, 4'h0, "first loop after a core reset in the arm wait");
+  endtask
+
+  // ------------------------------------------------------------------
+  // Test: reset_mon and hazards, monitor events against a wake
+  // ------------------------------------------------------------------
+  localparam int EVENT_CLOCK = 0;
+  localparam int EVENT_RESET = 1;
+
+  longint wake_latency = 17;
+
+  // The partition enables are on from the cycle after RUN is set, and the
+  // wait covers a restart as late as the gates opening. An event up to that
+  // edge must be taken by the first loop, a later one by this loop or the next.
+  localparam longint GATES_OPEN_PS = 7500;
+
+  // A waking write with a clk_mon0 restart or an rst_mon0_n release placed
+  // lead_ps from the edge where RUN is expected to be set, which takes the
+  // latency of the previous call. offset_ps is the event's actual time
+  // against the edge where RUN was set, negative before it.
+  task automatic timed_wake(int kind, longint lead_ps, output longint offset_ps);
+    longint start;
+    longint shift;
+    longint run_edge;
+    longint action_edge;
+    longint target_ps;
+    longint event_ps;
+
+    // The write starts 40k + 10j cycles from now. Every 40 cycles (300 ns)
+    // clk_core, hclk and clk_mon0 return to the same phase, so the write takes
+    // the same number of cycles each time. A restart can only come on a rising
+    // edge of clk_mon0, and each step of j moves that grid by 5 ns against the
+    // edge where RUN is set, which brings one within 5 ns before the target.
+    start = (cyc + 41) / 40 * 40;
+    for (shift = 0; shift < 40; shift += 10) begin
+      target_ps = edge_ps(start + 24 + shift + wake_latency) + lead_ps;
+      event_ps  = first_fall_after(0, target_ps - 30000) + 10000;
+      if (kind != EVENT_CLOCK || target_ps - event_ps < 5000)
+        break;
+    end
+    if (kind == EVENT_RESET)
+      event_ps = target_ps;
+
+    fork
+      begin
+        wait_edge(start + 24 + shift);
+        waking_write(WAKE_ALONE, run_edge, action_edge);
+      end
+
+      // A stopped clk_mon0 runs again from the first falling edge of its grid
+      // after mon_run is set, so its first rising edge is event_ps.
+      begin
+        if (event_ps - 15000 < now_ps())
+          fail("testbench places the monitor event before the call");
+        else if (kind == EVENT_CLOCK)
+          #((event_ps - 15000 - now_ps()) / 1000.0);
+        else
+          #((event_ps - now_ps()) / 1000.0);
+        if (kind == EVENT_CLOCK)
+          mon_run[0] = 1'b1;
+        else
+          rst_mon_n[0] = 1'b1;
+      end
+    join
+    offset_ps = 0;
+    if (run_edge != NONE) begin
+      wake_latency = run_edge - start - 24 - shift;
+      offset_ps    = event_ps - edge_ps(run_edge);
+    end
+  endtask
+
+  function automatic string event_text(int kind, longint offset_ps);
+    string event_name;
+    string side;
+    event_name = "rst_mon0_n released";
+    if (kind == EVENT_CLOCK)
+      event_name = "clk_mon0 restarted";
+    side = "after";
+    if (offset_ps <= 0)
+      side = "before";
+    return $sformatf("%s %0.1f ns %s RUN was set", event_name, real'(offset_ps < 0 ? -offset_ps : offset_ps) / 1000.0,
+                     side);
+  endfunction
+
+  task automatic release_sweep();
+    longint leads [5] = '{-150000, -22500, -7500, -2000, 5000};
+    longint offset_ps;
+    string  what;
+    loop_to_idle(0, "before the monitor reset releases against a wake");
+    foreach (leads[i]) begin
+      rst_mon_n[0] = 1'b0;
+      wait_cycles(20);
+      timed_wake(EVENT_RESET, leads[i], offset_ps);
+      what = {"first loop after ", event_text(EVENT_RESET, offset_ps)};
+      info(what);
+      wait_armed(what);
+      loop_to_idle(i % 4, what, offset_ps <= GATES_OPEN_PS ? 4'h0 : 4'h1);
+
+      // A miss must not carry into the next point.
+      wr(A_PART_STATUS, 32'h0003_0000);
+    end
+  endtask
+
+  // Monitor reset of one partition behind its closed gate, while the other
+  // partitions play across the release and the wake and keep their gates open
+  task automatic release_behind_gate(int closed, int variant);
+    longint base;
+    longint run_edge;
+    longint action_edge;
+    string  what;
+    what = $sformatf("first loop after a monitor reset behind the only closed gate, partition %0d", closed);
+    wr(A_CTRL, ctrl_word(1, 0, 0, 0, var_lane[0], var_lane[1]));
+    base = next_base(16);
+    for (int e = 0; e < elements; e++)
+      if (e / 8 != closed && e % 8 != var_lane[0] && e % 8 != var_lane[1] && e != wake_element())
+        strobe(e, base);
+    wait_edge(base + 8);
+    wr(A_CTRL, ctrl_word(0, 0, 0, 0, var_lane[0], var_lane[1]));
+    wait_cycles(10);
+    mon_reset_len[closed] = 100000;
+    mon_reset_at[closed]  = now_ps();
+    wait_resets_done();
+    wait_cycles(10);
+    waking_write(WAKE_ALONE, run_edge, action_edge);
+    if (run_edge > base + 200)
+      fail("testbench woke the sequencer after the other partitions stopped playing");
+    wait_armed(what);
+    wait_edge(base + 270);
+    loop_to_idle(variant, what);
   endtask
 
   // ------------------------------------------------------------------
@@ -3315,6 +3731,47 @@ module hpd_tb;
       check_part_status(p, "at the end of the strobe hazards");
   endtask
 
+  // clk_mon0 stops mid-capture, the capture times out, and the clock restarts
+  // behind the closed gates lead_ps from the edge where RUN is set
+  task automatic restart_against_wake(longint lead_ps, int variant);
+    longint base;
+    longint seen;
+    longint stop_ps;
+    longint offset_ps;
+    string  what;
+
+    // capture timed out
+    base    = next_base(16);
+    variant_fire(base, variant);
+    stop_ps = first_fall_after(0, edge_ps(base)) + longint'((var_j0[0] < 0 ? 0 : var_j0[0]) + 100) * 20000 - 5000;
+    wait_edge(base + 40);
+    wr(A_CTRL, ctrl_word(1, 0, 0, 0, var_lane[0], var_lane[1]));
+    if (stop_ps < now_ps())
+      fail("testbench stops clk_mon0 too late for the capture");
+    else
+      #((stop_ps - now_ps()) / 1000.0);
+    mon_run[0] = 1'b0;
+    wait_loops(loops_q + 1, base + 2600, seen);
+    aborted_q[0] = 1'b1;
+    for (int p = 0; p < partitions; p++)
+      variant_check(p, variant, 0, 0, p == 0 ? 2'b00 : 2'b11, "clk_mon0 stopped mid-capture");
+    wr(A_PART_STATUS, 32'h0002_0000);
+    variant_coefs(0);
+    wr(A_CTRL, ctrl_word(0, 0, 0, 0, var_lane[0], var_lane[1]));
+    wait_cycles(60);
+
+    // restart and wake
+    timed_wake(EVENT_CLOCK, lead_ps, offset_ps);
+    what = {"first loop after ", event_text(EVENT_CLOCK, offset_ps)};
+    info(what);
+    wait_armed(what);
+    variant_loop((variant + 1) % 4, 4'h0, what, offset_ps <= GATES_OPEN_PS ? 4'h0 : 4'h1);
+    variant_coefs(0);
+
+    // A miss must not carry into the next point.
+    wr(A_PART_STATUS, 32'h0003_0000);
+  endtask
+
   task automatic test_hazards_monitor();
     longint      base;
     longint      seen;
@@ -3326,6 +3783,7 @@ module hpd_tb;
     int          limit;
     xfer_t       r;
     bit          seen_rebuilding;
+    longint      restart_leads [7] = '{-150000, -40000, -20000, -10000, -5000, -500, 5000};
     variant_bring_up(1);
     variant_loop(3, 4'h0, "baseline");
     variant_coefs(0);
@@ -3402,16 +3860,17 @@ module hpd_tb;
     mon_run[0] = 1'b1;
     wait_cycles(100);
 
-    // The acknowledge waits behind the closed gate, so the arm of the write
-    // that sets RUN and ADAPT still finds partition 0 aborting.
+    // The acknowledge waits behind the closed gate, and the arm waits for it.
     wr(A_CTRL, ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1]));
-    missed_q[0] = 1'b1;
-    variant_loop(1, 4'h1, "acknowledge behind the closed gate of partition 0");
-    wr(A_PART_STATUS, 32'h0001_0000);
+    variant_loop(1, 4'h0, "acknowledge behind the closed gate of partition 0");
     variant_coefs(0);
     variant_loop(2, 4'h0, "after the acknowledge of partition 0");
     variant_coefs(0);
 
+    // clk_mon0 restarts against the wake
+    foreach (restart_leads[i])
+      restart_against_wake(restart_leads[i], i % 4);
+
     // host waits for the template during a rebuild
     wr(A_CTRL, ctrl_word(1, 0, 0, 0, var_lane[0], var_lane[1]));
     base = next_base(16);
diff --git a/tb/hpd_tb_pkg.sv b/tb/hpd_tb_pkg.sv
index 60d792e..d069e0c 100644
--- a/tb/hpd_tb_pkg.sv
+++ b/tb/hpd_tb_pkg.sv
@@ -28,7 +28,7 @@ package hpd_tb_pkg;
   localparam logic [15:0] A_COEF        = 16'h2000;
   localparam logic [15:0] A_CAPTURE     = 16'h4000;
 
-  localparam logic [31:0] ID_VALUE      = 32'h4850_4401;
+  localparam logic [31:0] ID_VALUE      = 32'h4850_4402;
   localparam logic [31:0] CTRL_MASK     = 32'h0007_71F3;
   localparam int          TIMEOUT_RESET = 768;
 
