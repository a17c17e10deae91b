// ------------------------------------------------------------------
// demod_twin_tb.sv : demod against a changed copy, same stimulus
// ------------------------------------------------------------------
module demod_twin_tb;

  timeunit 1ns;
  timeprecision 1ps;

  int unsigned seed   = 1;
  int          cycles = 200000;
  int unsigned rand_state;

  function automatic int unsigned rand32();
    rand_state = rand_state ^ (rand_state << 13);
    rand_state = rand_state ^ (rand_state >> 17);
    rand_state = rand_state ^ (rand_state << 5);
    return rand_state;
  endfunction

  // ------------------------------------------------------------------
  // Stimulus, shared by both copies
  // ------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [1:0]  lane_enable = '0;
  logic [15:0] offset0 = '0;
  logic [15:0] offset1 = '0;
  logic [15:0] phase_start = '0;
  logic [15:0] step_mon = '0;
  logic [31:0] capture_read_data = '0;
  logic        host_request = 1'b0;
  logic [7:0]  host_address = '0;

  always #5 clk = ~clk;

  // ------------------------------------------------------------------
  // Reference and changed copy
  // ------------------------------------------------------------------
  logic        ref_capture_clk;
  logic        ref_capture_enable;
  logic [7:0]  ref_capture_address;
  logic        ref_host_ack;
  logic [31:0] ref_host_data;
  logic        ref_lane_done;
  logic        ref_lane_id;
  logic [31:0] ref_amp_lane0;
  logic [31:0] ref_amp_lane1;
  logic        ref_reads_done;

  logic        mut_capture_clk;
  logic        mut_capture_enable;
  logic [7:0]  mut_capture_address;
  logic        mut_host_ack;
  logic [31:0] mut_host_data;
  logic        mut_lane_done;
  logic        mut_lane_id;
  logic [31:0] mut_amp_lane0;
  logic [31:0] mut_amp_lane1;
  logic        mut_reads_done;

  demod u_ref (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .start             (start),
    .lane_enable       (lane_enable),
    .offset0           (offset0),
    .offset1           (offset1),
    .phase_start       (phase_start),
    .step_mon          (step_mon),
    .capture_clk       (ref_capture_clk),
    .capture_enable    (ref_capture_enable),
    .capture_address   (ref_capture_address),
    .capture_read_data (capture_read_data),
    .host_request      (host_request),
    .host_address      (host_address),
    .host_ack          (ref_host_ack),
    .host_data         (ref_host_data),
    .lane_done         (ref_lane_done),
    .lane_id           (ref_lane_id),
    .amp_lane0         (ref_amp_lane0),
    .amp_lane1         (ref_amp_lane1),
    .reads_done        (ref_reads_done)
  );

  demod_changed u_mut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .start             (start),
    .lane_enable       (lane_enable),
    .offset0           (offset0),
    .offset1           (offset1),
    .phase_start       (phase_start),
    .step_mon          (step_mon),
    .capture_clk       (mut_capture_clk),
    .capture_enable    (mut_capture_enable),
    .capture_address   (mut_capture_address),
    .capture_read_data (capture_read_data),
    .host_request      (host_request),
    .host_address      (host_address),
    .host_ack          (mut_host_ack),
    .host_data         (mut_host_data),
    .lane_done         (mut_lane_done),
    .lane_id           (mut_lane_id),
    .amp_lane0         (mut_amp_lane0),
    .amp_lane1         (mut_amp_lane1),
    .reads_done        (mut_reads_done)
  );

  // ------------------------------------------------------------------
  // Comparison of every output, and of the changed registers
  // ------------------------------------------------------------------
  int  output_diffs = 0;
  int  state_diffs  = 0;
  int  lanes        = 0;
  int  resets       = 0;
  int  dirty_resets = 0;

  always @(negedge clk) begin
    logic [160:0] ref_out;
    logic [160:0] mut_out;
    ref_out = {ref_capture_clk, ref_capture_enable, ref_capture_address, ref_host_ack, ref_host_data,
               ref_lane_done, ref_lane_id, ref_amp_lane0, ref_amp_lane1, ref_reads_done};
    mut_out = {mut_capture_clk, mut_capture_enable, mut_capture_address, mut_host_ack, mut_host_data,
               mut_lane_done, mut_lane_id, mut_amp_lane0, mut_amp_lane1, mut_reads_done};
    if (ref_out !== mut_out) begin
      output_diffs++;
      if (output_diffs <= 5)
        $display("%t  outputs differ: amp0 %h / %h, amp1 %h / %h, lane_done %b / %b", $realtime,
                 ref_amp_lane0, mut_amp_lane0, ref_amp_lane1, mut_amp_lane1, ref_lane_done, mut_lane_done);
    end
    if (u_ref.acc_i_high !== u_mut.acc_i_high || u_ref.acc_q_low !== u_mut.acc_q_low
        || u_ref.acc_i_low !== u_mut.acc_i_low || u_ref.acc_q_high !== u_mut.acc_q_high)
      state_diffs++;
    if (ref_lane_done)
      lanes++;
  end

  // ------------------------------------------------------------------
  // Runs: random settings, capture data, host reads and resets
  // ------------------------------------------------------------------
  task automatic clock(int n);
    repeat (n) @(posedge clk);
    #1;
  endtask

  // Core reset at a random point of the current cycle, low for one to three cycles.
  task automatic reset_pulse();
    #(1 + rand32() % 8);
    if (u_ref.acc_i_high != 0 || u_ref.acc_q_low != 0)
      dirty_resets++;
    rst_n = 1'b0;
    resets++;
    clock(1 + rand32() % 3);
    rst_n = 1'b1;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    rand_state = seed * 32'h9E37_79B9 + 32'h0BAD_5EED;
    if (rand_state == 0)
      rand_state = 1;
    clock(3);
    rst_n = 1'b1;
    clock(2);
    while ($time < longint'(cycles) * 10) begin
      int gap;
      int pick;
      offset0     = 16'(rand32());
      offset1     = 16'(rand32());
      phase_start = 16'(rand32());
      step_mon    = 16'(rand32());
      lane_enable = 2'(rand32());
      start       = 1'b1;
      clock(1);
      start       = 1'b0;

      // a lane takes about 270 cycles; reset or read somewhere in it
      gap  = int'(rand32() % 900);
      pick = int'(rand32() % 4);
      for (int n = 0; n < gap; n++) begin
        capture_read_data = rand32();
        if (pick == 0 && n == gap - 1)
          reset_pulse();
        else if (pick == 1 && rand32() % 16 == 0) begin
          host_request = 1'b1;
          host_address = 8'(rand32());
        end
        else if (host_request && ref_host_ack)
          host_request = 1'b0;
        clock(1);
      end
      host_request = 1'b0;
      clock(int'(rand32() % 4));
    end
    $display("cycles %0d, lanes %0d, resets %0d (%0d with accumulators not zero), cycles with changed accumulators %0d, cycles with changed outputs %0d",
             $time / 10, lanes, resets, dirty_resets, state_diffs, output_diffs);
    if (output_diffs == 0)
      $display("TWIN SAME");
    else
      $display("TWIN DIFFERENT");
    $finish;
  end

endmodule
