// ------------------------------------------------------------------
// reset_race_part_tb.sv : monitor reset swept across clk_core, partition
// ------------------------------------------------------------------
`timescale 1ns / 1ps

module reset_race_part_tb;

  localparam real    CORE_HALF_NS  = 3.75;
  localparam real    MONITOR_HALF  = 10.0;
  localparam real    MONITOR_PHASE = 1.3;
  // Inputs change 1.0 ns after the partition's mean register clock
  // (about 1.6 ns after the clk_core pin at the slow corner), inside the
  // north input budget of 0.1 to 2.0 ns from that arrival. At 1.0 ns
  // from the pin they landed on the clock edges of the input registers.
  localparam real    INPUT_DELAY   = 2.6;
  localparam int     PERIOD_PS     = 7500;
  localparam real    RESET_NS      = 150.0;
  localparam int     LANE0_ELEMENT = 2;
  localparam int     LANE1_ELEMENT = 5;
  localparam int     CAP_DELAY     = 40;
  localparam int     ALIGN_CYCLES  = 8;

  // Bounds in clk_core cycles
  localparam int     READY_BOUND   = 1500;
  localparam int     IDLE_BOUND    = 600;
  localparam int     ACK_BOUND     = 64;
  localparam int     REARM_BOUND   = 1500;

  localparam int     STATE_WAIT    = 0;
  localparam int     STATE_DELAY   = 1;
  localparam int     STATE_RUN     = 2;
  localparam int     STATE_TOGGLED = 3;

  // A capture takes 256 clk_mon periods, so an arm that captured reports
  // sts_ready[0] no earlier than this
  localparam int     CAPTURE_MIN   = 600;

  // ------------------------------------------------------------------
  // Clocks and ports
  // ------------------------------------------------------------------
  logic clk_core   = 1'b0;
  logic clk_mon    = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_mon_n  = 1'b0;

  always #(CORE_HALF_NS) clk_core = ~clk_core;

  initial begin
    #(MONITOR_PHASE);
    forever #(MONITOR_HALF) clk_mon = ~clk_mon;
  end

  logic [7:0]   fire            = '0;
  logic         seq_arm         = 1'b0;
  logic         seq_fire_start  = 1'b0;
  logic [3:0]   seq_setup       = '0;
  logic [2:0]   seq_lane0       = 3'(LANE0_ELEMENT);
  logic [2:0]   seq_lane1       = 3'(LANE1_ELEMENT);
  logic         seq_pass_start  = 1'b0;
  logic         seq_pass_kind   = 1'b0;
  logic         seq_pass_lane   = 1'b0;
  logic [2:0]   seq_pass_elem   = '0;
  logic         seq_rebuild     = 1'b0;
  logic [7:0]   cfg_cap_delay   = 8'(CAP_DELAY);
  logic [15:0]  cfg_step_mon    = 16'd6554;
  logic [15:0]  cfg_step_core   = 16'd2458;
  logic [15:0]  cfg_phase_start = '0;
  logic [15:0]  cfg_gain_i      = 16'h2000;
  logic [15:0]  cfg_gain_q      = '0;
  logic [31:0]  cfg_tissue      = '0;
  logic [10:0]  cfg_timeout     = 11'd768;
  logic         cfg_req         = 1'b0;
  logic         cfg_write       = 1'b0;
  logic [8:0]   cfg_addr        = '0;
  logic [31:0]  cfg_wdata       = '0;
  logic         tpl_valid       = 1'b0;
  logic [7:0]   tpl_index       = '0;
  logic [15:0]  tpl_base        = '0;
  logic [15:0]  tpl_harm_i      = '0;
  logic [15:0]  tpl_harm_q      = '0;
  logic [23:0]  mon_data        = '0;

  wire          cfg_ack;
  wire [31:0]   cfg_rdata;
  wire          cfg_error;
  wire          sts_reset_done;
  wire [1:0]    sts_ready;
  wire          sts_idle;
  wire [1:0]    scan_out;
  wire [127:0]  wave_out;

  hpd_part u_dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .fire            (fire),
    .seq_arm         (seq_arm),
    .seq_fire_start  (seq_fire_start),
    .seq_setup       (seq_setup),
    .seq_lane0       (seq_lane0),
    .seq_lane1       (seq_lane1),
    .seq_pass_start  (seq_pass_start),
    .seq_pass_kind   (seq_pass_kind),
    .seq_pass_lane   (seq_pass_lane),
    .seq_pass_elem   (seq_pass_elem),
    .seq_rebuild     (seq_rebuild),
    .cfg_cap_delay   (cfg_cap_delay),
    .cfg_step_mon    (cfg_step_mon),
    .cfg_step_core   (cfg_step_core),
    .cfg_phase_start (cfg_phase_start),
    .cfg_gain_i      (cfg_gain_i),
    .cfg_gain_q      (cfg_gain_q),
    .cfg_tissue      (cfg_tissue),
    .cfg_timeout     (cfg_timeout),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .cfg_error       (cfg_error),
    .sts_reset_done  (sts_reset_done),
    .sts_ready       (sts_ready),
    .sts_idle        (sts_idle),
    .tpl_valid       (tpl_valid),
    .tpl_index       (tpl_index),
    .tpl_base        (tpl_base),
    .tpl_harm_i      (tpl_harm_i),
    .tpl_harm_q      (tpl_harm_q),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (2'b00),
    .scan_out        (scan_out),
    .wave_out        (wave_out),
    .clk_mon         (clk_mon),
    .rst_mon_n       (rst_mon_n),
    .mon_data        (mon_data)
  );

  // ------------------------------------------------------------------
  // Monitor ADC
  // ------------------------------------------------------------------
  // A tone at the second harmonic (10 samples a period at 50 MHz), so
  // that every demodulated lane gives a nonzero amplitude. It changes
  // after the rising edge of clk_mon and is taken on the falling edge.
  int sample_count = 0;

  always @(posedge clk_mon) begin
    real angle;
    angle        = 2.0 * 3.14159265 * (sample_count % 10) / 10.0;
    mon_data     <= #2 {12'($rtoi(900.0 * $cos(angle))), 12'($rtoi(900.0 * $sin(angle)))};
    sample_count <= sample_count + 1;
  end

  // ------------------------------------------------------------------
  // Sequencer side
  // ------------------------------------------------------------------
  string  problem;
  longint edge_count = 0;

  always @(posedge clk_core) edge_count <= edge_count + 1;

  task automatic cycle(int count = 1);
    repeat (count) @(posedge clk_core);
    #(INPUT_DELAY);
  endtask

  task automatic note(string text);
    if (problem == "") problem = text;
  endtask

  // Wait until a condition holds, in cycles, or give up at the bound
  task automatic wait_ready(int lane, int bound, output int cycles);
    cycles = 0;
    while (sts_ready[lane] !== 1'b1 && cycles < bound) begin
      cycle();
      cycles++;
    end
  endtask

  task automatic wait_idle(int bound, output int cycles);
    cycles = 0;
    while (sts_idle !== 1'b1 && cycles < bound) begin
      cycle();
      cycles++;
    end
  endtask

  task automatic cfg_access(logic write, logic [8:0] address, logic [31:0] data,
                            output logic [31:0] read_data, output bit ok);
    int cycles;
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    cycles    = 0;
    ok        = 1'b0;
    read_data = 'x;
    while (cycles < ACK_BOUND) begin
      @(posedge clk_core);
      if (cfg_ack === 1'b1) begin
        read_data = cfg_rdata;
        ok        = (cfg_error === 1'b0);
        break;
      end
      cycles++;
    end
    #(INPUT_DELAY);
    cfg_req   = 1'b0;
    cfg_write = 1'b0;
    cycle(2);
  endtask

  task automatic pulse_arm();
    seq_arm = 1'b1;
    cycle();
    seq_arm = 1'b0;
  endtask

  task automatic strobe_lanes();
    fire[LANE0_ELEMENT] = 1'b1;
    fire[LANE1_ELEMENT] = 1'b1;
    cycle(4);
    fire = '0;
  endtask

  // One loop pass as the top runs it: the pass start, then the 256-cycle
  // broadcast of a zero template
  task automatic loop_pass(int lane);
    seq_pass_start = 1'b1;
    seq_pass_kind  = 1'b0;
    seq_pass_lane  = 1'(lane);
    cycle();
    seq_pass_start = 1'b0;
    cycle(2);
    for (int index = 0; index < 256; index++) begin
      tpl_valid = 1'b1;
      tpl_index = 8'(index);
      cycle();
    end
    tpl_valid = 1'b0;
    tpl_index = '0;
    cycle(2);
  endtask

  // Core reset between trials, so that a trial never inherits the state
  // that an earlier one left, and the start aligned to a common period of
  // clk_core and clk_mon (60 ns)
  task automatic fresh_start();
    int cycles;
    #(INPUT_DELAY);
    rst_core_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    cycles = 0;
    while (sts_reset_done !== 1'b1 && cycles < 200) begin
      cycle();
      cycles++;
    end
    if (sts_reset_done !== 1'b1) note("sts_reset_done low 200 cycles after rst_core_n");
    cycle(4);
    while (edge_count % ALIGN_CYCLES != 0) cycle();
  endtask

  // A whole loop with its capture, which leaves the capture toggles at 1
  task automatic complete_loop();
    int cycles;
    pulse_arm();
    cycle(4);
    strobe_lanes();
    wait_ready(0, REARM_BOUND, cycles);
    if (sts_ready[0] === 1'b1) begin
      loop_pass(0);
      wait_ready(1, READY_BOUND, cycles);
      if (sts_ready[1] === 1'b1) begin
        loop_pass(1);
        wait_idle(IDLE_BOUND, cycles);
      end
    end
    if (sts_idle !== 1'b1 || cycles >= IDLE_BOUND) note("the loop before the trial did not end");
  endtask

  // ------------------------------------------------------------------
  // One trial: arm, reach the state, assert rst_mon_n at the offset
  // ------------------------------------------------------------------
  function automatic string state_name(int state);
    case (state)
      STATE_WAIT:  return "capture_wait";
      STATE_DELAY: return "capture_delay";
      STATE_RUN:   return "capture_run";
      default:     return "capture_run_toggled";
    endcase
  endfunction

  task automatic trial(int state, int offset_ps, output bit passed);
    int          ready0 = 0;
    int          ready1 = 0;
    int          idle = 0;
    int          rearm = 0;
    bit          ok;
    logic [31:0] status;
    logic [31:0] amp0;
    logic [31:0] amp1;
    logic [31:0] amp0_before;
    logic [31:0] amp1_before;
    logic [31:0] unused;

    problem = "";
    fresh_start();
    if (state == STATE_TOGGLED) complete_loop();
    cfg_access(1'b0, 9'h081, '0, amp0_before, ok);
    cfg_access(1'b0, 9'h082, '0, amp1_before, ok);
    while (edge_count % ALIGN_CYCLES != 0) cycle();

    // Arm and reach the state
    pulse_arm();
    cycle(4);
    case (state)
      STATE_WAIT: begin
        cycle(10);
      end
      STATE_DELAY: begin
        strobe_lanes();
        cycle(16);
      end
      default: begin
        strobe_lanes();
        cycle(CAP_DELAY + 200);
      end
    endcase

    // Assertion at the offset after a clk_core edge at the port
    @(posedge clk_core);
    #(offset_ps / 1000.0);
    rst_mon_n = 1'b0;
    #(RESET_NS);
    rst_mon_n = 1'b1;
    cycle();

    // The loop must end: both ready bits, both passes, idle
    wait_ready(0, READY_BOUND, ready0);
    if (sts_ready[0] !== 1'b1) begin
      note($sformatf("hang: sts_ready[0] low %0d cycles after rst_mon_n", READY_BOUND));
    end else begin
      loop_pass(0);
      wait_ready(1, READY_BOUND, ready1);
      if (sts_ready[1] !== 1'b1) begin
        note($sformatf("hang: sts_ready[1] low %0d cycles after pass 1", READY_BOUND));
      end else begin
        loop_pass(1);
        wait_idle(IDLE_BOUND, idle);
        if (sts_idle !== 1'b1) note($sformatf("hang: sts_idle low %0d cycles after pass 2", IDLE_BOUND));
      end
    end

    // The capture must be reported and both lanes skipped
    if (problem == "") begin
      cfg_access(1'b0, 9'h080, '0, status, ok);
      if (!ok) note("status read not acknowledged");
      cfg_access(1'b0, 9'h081, '0, amp0, ok);
      if (!ok) note("AMP lane 0 read not acknowledged");
      cfg_access(1'b0, 9'h082, '0, amp1, ok);
      if (!ok) note("AMP lane 1 read not acknowledged");
      if (state == STATE_WAIT && status[16] !== 1'b1)
        note($sformatf("capture_missed not set (status %h)", status));
      if (state != STATE_WAIT && status[17] !== 1'b1)
        note($sformatf("capture_aborted not set (status %h)", status));
      if (amp0 !== amp0_before || amp1 !== amp1_before)
        note($sformatf("lanes not skipped (AMP %h %h, before %h %h)", amp0, amp1, amp0_before, amp1_before));
      cfg_access(1'b1, 9'h080, 32'h0003_0000, unused, ok);
    end

    // The next arm must capture and update lane 0
    if (problem == "") begin
      cycle(20);
      pulse_arm();
      cycle(4);
      strobe_lanes();
      wait_ready(0, REARM_BOUND, rearm);
      if (sts_ready[0] !== 1'b1) begin
        note($sformatf("no capture after release: sts_ready[0] low %0d cycles after the arm", REARM_BOUND));
      end else if (rearm < CAPTURE_MIN) begin
        note($sformatf("arm after release skipped its lanes: sts_ready[0] after %0d cycles", rearm));
      end else begin
        cfg_access(1'b0, 9'h080, '0, status, ok);
        cfg_access(1'b0, 9'h081, '0, amp0, ok);
        if (status[17:16] !== 2'b00)
          note($sformatf("arm after release refused or aborted (status %h)", status));
        else if (amp0 === '0 || $isunknown(amp0))
          note($sformatf("arm after release skipped lane 0 (AMP %h)", amp0));
      end
    end

    passed = (problem == "");
    $display("TRIAL %s %0d %s ready0 %0d ready1 %0d idle %0d rearm %0d%s%s",
             state_name(state), offset_ps, passed ? "PASS" : "FAIL", ready0, ready1, idle, rearm,
             passed ? "" : " : ", problem);
    $fflush();
  endtask

  // ------------------------------------------------------------------
  // Sweep
  // ------------------------------------------------------------------
  // Cases named in a comma list, all by default
  function automatic bit selected(string cases, string name);
    int start;
    if (cases == "") return 1'b1;
    start = 0;
    for (int index = 0; index <= cases.len(); index++) begin
      if (index == cases.len() || cases[index] == ",") begin
        if (cases.substr(start, index - 1) == name) return 1'b1;
        start = index + 1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string sdf_file;
    string cases;
    int    step_ps;
    int    first;
    int    stride;
    int    trials;
    int    failures;
    bit    passed;

    if (!$value$plusargs("step_ps=%d", step_ps)) step_ps = 75;
    if (!$value$plusargs("first=%d", first)) first = 0;
    if (!$value$plusargs("stride=%d", stride)) stride = 1;
    if (!$value$plusargs("cases=%s", cases)) cases = "";
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, u_dut);
      $display("SDF %s", sdf_file);
    end else begin
      $display("SDF none");
    end

    #(RESET_NS);
    rst_mon_n = 1'b1;
    cycle(4);

    trials   = 0;
    failures = 0;
    for (int state = STATE_WAIT; state <= STATE_TOGGLED; state++) begin
      if (!selected(cases, state_name(state))) continue;
      for (int index = first; index * step_ps < PERIOD_PS; index += stride) begin
        trial(state, index * step_ps, passed);
        trials++;
        if (!passed) failures++;
      end
    end

    $display("RESULT %s %0d trials, %0d failed, step %0d ps", failures == 0 && trials > 0 ? "PASS" : "FAIL",
             trials, failures, step_ps);
    $finish;
  end

endmodule
