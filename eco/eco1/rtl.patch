--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -30,7 +30,7 @@
   input  logic [31:0] bridge_rdata
 );
 
-  localparam logic [31:0] ID_VALUE     = 32'h4850_4401;
+  localparam logic [31:0] ID_VALUE     = 32'h4850_4402;
   localparam logic [5:0]  WORD_ID      = 6'd0;
   localparam logic [5:0]  WORD_HSTATUS = 6'd1;
   localparam logic [5:0]  WORD_CONFIG  = 6'd2;
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -101,6 +101,7 @@
   localparam logic [5:0]  WORD_TISSUE      = 6'd8;
   localparam logic [5:0]  WORD_TIMEOUT     = 6'd9;
   localparam logic [10:0] TIMEOUT_RESET    = 11'd768;
+  localparam logic [3:0]  WAKE_CYCLES      = 4'd15;
 
   seq_state_t  state_q;
   host_state_t host_state_q;
@@ -134,6 +135,9 @@
   logic        start_rebuild;
   logic        tpl_hold;
   logic        tpl_free;
+  logic [3:0]  wake_count_q;
+  logic        wake_done;
+  logic        arm_go;
 
   // host access
   logic [13:0] address_q;
@@ -416,6 +420,25 @@
   assign start_rebuild   = (state_q == S_IDLE) & rebuild_pending_q;
   assign rebuild_command = reg_write & (reg_word == WORD_CMD) & wdata_q[0];
 
+  // Arm wait
+  // A monitor reset release or abort acknowledge that came while a
+  // partition gate was closed reaches that partition's core side only
+  // once the gate opens, so the arm waits until every partition gate has
+  // been open for WAKE_CYCLES cycles. In steady running the gates never
+  // close, and the arm takes one cycle as before.
+  assign wake_done = (wake_count_q == WAKE_CYCLES);
+  assign arm_go    = (state_q == S_ARM) & run_q & wake_done;
+
+  always_ff @(posedge clk_core or negedge rst_n) begin
+    if (!rst_n) begin
+      wake_count_q <= 4'h0;
+    end else if (&gate_enable[3:0]) begin
+      wake_count_q <= wake_count_q + {3'h0, ~wake_done};
+    end else begin
+      wake_count_q <= 4'h0;
+    end
+  end
+
   for (genvar p = 0; p < 4; p++) begin : g_ready
     assign lane_ready[p] = sts_ready[p][pass_lane_q];
   end
@@ -458,8 +481,13 @@
             state_q        <= S_ARM;
           end
         end
+        // Clearing RUN during the arm wait cancels the arm
         S_ARM: begin
-          state_q <= S_WAIT_FIRE;
+          if (~run_q) begin
+            state_q <= S_IDLE;
+          end else if (wake_done) begin
+            state_q <= S_WAIT_FIRE;
+          end
         end
         // Clearing RUN releases an armed loop. The partitions then time out
         // and report the capture missed.
@@ -563,7 +591,7 @@
         cfg_addr[p]       <= 9'h0;
         cfg_wdata[p]      <= 32'h0;
       end else begin
-        seq_arm[p]        <= (state_q == S_ARM);
+        seq_arm[p]        <= arm_go;
         seq_fire_start[p] <= fire_start;
         seq_setup[p]      <= active_setup_q;
         seq_lane0[p]      <= active_lane0_q;
