// ------------------------------------------------------------------
// hpd_tb.sv : self-checking top-level testbench of hpd_top
// ------------------------------------------------------------------
module hpd_tb;

  import hpd_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int     FIRE_WIDTH   = 4;
  localparam int     SLOTS        = 16;
  localparam longint NONE         = -1000000;
  localparam int     PLAY_NORMAL  = 0;
  localparam int     PLAY_ZERO    = 1;
  localparam int     PLAY_UNKNOWN = 2;
  localparam int     PLAY_RECORD  = 3;
  localparam int     ADC_QUIET    = 0;
  localparam int     ADC_DRIVER   = 1;
  localparam int     ADC_FILE     = 2;
  localparam int     HCLK_RISE_PS = 2200;
  localparam int     MON_RISE_PS [4] = '{600, 5600, 10600, 15600};
  localparam int     SAT_FILE     = 0;
  localparam int     VAR_FILE     = 1;

  // ------------------------------------------------------------------
  // Run options
  // ------------------------------------------------------------------
  string       test_name = "";
  string       group     = "";
  int unsigned seed      = 1;
  real         period_ns = 7.5;
  int unsigned rand_state;

  // Loop counts are variables because the simulator unrolls loops with
  // constant bounds, which would copy every task called inside them.
  int          partitions = 4;
  int          elements   = 32;
  int          lanes      = 2;
  int          alignments = ALIGN;

  function automatic int unsigned rand32();
    rand_state = rand_state ^ (rand_state << 13);
    rand_state = rand_state ^ (rand_state >> 17);
    rand_state = rand_state ^ (rand_state << 5);
    return rand_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------
  logic   clk_core = 1'b0;
  longint cyc      = -1;
  logic   hclk     = 1'b0;
  logic   mon_wave [4];
  logic   mon_run  [4];
  wire    clk_mon  [4];

  initial begin
    real half;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    half = period_ns / 2.0;
    forever begin
      #(half);
      clk_core = ~clk_core;
      if (clk_core)
        cyc = cyc + 1;
    end
  end

  initial begin
    #(HCLK_RISE_PS / 1000.0);
    forever begin
      hclk = 1'b1;
      #12.5;
      hclk = 1'b0;
      #12.5;
    end
  end

  // A stopped monitor clock stays low and restarts on its own grid of edges.
  for (genvar p = 0; p < 4; p++) begin : g_clock
    initial begin
      mon_wave[p] = 1'b0;
      mon_run[p]  = 1'b1;
      #(MON_RISE_PS[p] / 1000.0);
      forever begin
        mon_wave[p] = 1'b1;
        #10;
        mon_wave[p] = 1'b0;
        #10;
      end
    end

    logic pass = 1'b1;

    always @(negedge mon_wave[p])
      pass <= mon_run[p];

    assign clk_mon[p] = mon_wave[p] & pass;
  end

  // The time goes through a realtime variable: a cast of $realtime * 1000.0
  // straight to an integer loses the fraction in this simulator.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint now_ns();
    return now_ps() / 1000;
  endfunction

  function automatic longint edge_ps(longint k);
    return longint'((real'(k) + 0.5) * period_ns * 1000.0);
  endfunction

  task automatic wait_edge(longint k);
    while (cyc < k)
      @(posedge clk_core);
  endtask

  task automatic wait_cycles(longint n);
    wait_edge(cyc + n);
  endtask

  function automatic longint next_base(longint margin);
    longint base;
    base = cyc + margin;
    return (base + 7) / 8 * 8;
  endfunction

  function automatic longint ceil_cycles(longint ps);
    real cycles;
    cycles = real'(ps) / (period_ns * 1000.0);
    return longint'($ceil(cycles));
  endfunction

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------
  logic         rst_core_n = 1'b0;
  logic         hresetn    = 1'b0;
  logic         rst_mon_n [4];
  logic [23:0]  mon_data  [4];
  logic [31:0]  fire       = '0;
  wire  [511:0] wave_out;
  logic         hsel       = 1'b0;
  logic [15:0]  haddr      = '0;
  logic [1:0]   htrans     = T_IDLE;
  logic         hwrite     = 1'b0;
  logic [2:0]   hsize      = S_WORD;
  logic [31:0]  hwdata     = '0;
  logic         fabric_hold = 1'b0;
  wire          hready;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;
  logic         scan_en    = 1'b0;
  logic         test_mode  = 1'b0;
  logic [9:0]   scan_in    = '0;
  wire  [9:0]   scan_out;

  initial begin
    for (int p = 0; p < 4; p++) begin
      rst_mon_n[p] = 1'b0;
      mon_data[p]  = '0;
    end
  end

  assign hready = fabric_hold ? 1'b0 : hreadyout;

  hpd_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .clk_mon0   (clk_mon[0]),
    .clk_mon1   (clk_mon[1]),
    .clk_mon2   (clk_mon[2]),
    .clk_mon3   (clk_mon[3]),
    .rst_mon0_n (rst_mon_n[0]),
    .rst_mon1_n (rst_mon_n[1]),
    .rst_mon2_n (rst_mon_n[2]),
    .rst_mon3_n (rst_mon_n[3]),
    .mon0_data  (mon_data[0]),
    .mon1_data  (mon_data[1]),
    .mon2_data  (mon_data[2]),
    .mon3_data  (mon_data[3]),
    .fire       (fire),
    .wave_out   (wave_out),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ------------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------------
  int    errors = 0;
  string messages [$];

  // Messages are printed by one process to keep each call site small.
  function automatic void fail(string message);
    errors++;
    if (errors <= 80)
      messages.push_back(message);
  endfunction

  initial forever begin
    wait (messages.size() > 0);
    $display("%12.1f ns  ERROR  %s", $realtime, messages.pop_front());
    if (errors > 80 && messages.size() == 0)
      $display("%12.1f ns  further errors are counted, not printed", $realtime);
  end

  function automatic void info(string message);
    $display("%12.1f ns  %s", $realtime, message);
  endfunction

  task automatic finish_run();
    #1;
    wait (messages.size() == 0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------
  logic [31:0] params       [0:127];
  logic [47:0] tpl_file0    [0:255];
  logic [47:0] tpl_file1    [0:255];
  logic [31:0] coef_file    [0:127];
  logic [15:0] wave_file0   [0:8191];
  logic [15:0] wave_file1   [0:8191];
  logic [15:0] wave_file2   [0:8191];
  logic [15:0] wave_file3   [0:8191];
  logic [31:0] loop_work    [0:2879];
  logic [31:0] loop_lanes   [0:10079];
  logic [31:0] loop_sat     [0:119];
  logic [31:0] loop_var     [0:575];
  logic [31:0] loop_offsets [0:839];
  logic [31:0] loop_equal   [0:119];
  logic [31:0] loop_sweep   [0:119];
  logic [11:0] adc_work     [0:2239];
  logic [11:0] adc_lanes    [0:2239];
  logic [11:0] adc_sat      [0:559];
  logic [11:0] adc_var      [0:2239];
  logic [15:0] phase_lanes  [0:23];

  function automatic bit case_file(string name);
    int handle;
    handle = $fopen({"tests/cases/", name}, "r");
    if (handle == 0) begin
      fail({"case file tests/cases/", name, " cannot be read"});
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_cases();
    bit ok;
    ok = 1;
    ok &= case_file("params.hex");
    ok &= case_file("template_shape0.hex");
    ok &= case_file("template_shape1.hex");
    ok &= case_file("coef_setups.hex");
    ok &= case_file("wave_shape0_setup0.hex");
    ok &= case_file("wave_shape0_setup1.hex");
    ok &= case_file("wave_shape1_setup3.hex");
    ok &= case_file("wave_shape1_setup2.hex");
    ok &= case_file("loop_workload.hex");
    ok &= case_file("loop_lanes.hex");
    ok &= case_file("loop_saturation.hex");
    ok &= case_file("loop_variants.hex");
    ok &= case_file("loop_offsets.hex");
    ok &= case_file("loop_equal.hex");
    ok &= case_file("loop_sweep.hex");
    ok &= case_file("adc_workload.hex");
    ok &= case_file("adc_lanes.hex");
    ok &= case_file("adc_saturation.hex");
    ok &= case_file("adc_variants.hex");
    ok &= case_file("phase_lanes.hex");
    if (!ok)
      finish_run();
    $readmemh("tests/cases/params.hex", params);
    $readmemh("tests/cases/template_shape0.hex", tpl_file0);
    $readmemh("tests/cases/template_shape1.hex", tpl_file1);
    $readmemh("tests/cases/coef_setups.hex", coef_file);
    $readmemh("tests/cases/wave_shape0_setup0.hex", wave_file0);
    $readmemh("tests/cases/wave_shape0_setup1.hex", wave_file1);
    $readmemh("tests/cases/wave_shape1_setup3.hex", wave_file2);
    $readmemh("tests/cases/wave_shape1_setup2.hex", wave_file3);
    $readmemh("tests/cases/loop_workload.hex", loop_work);
    $readmemh("tests/cases/loop_lanes.hex", loop_lanes);
    $readmemh("tests/cases/loop_saturation.hex", loop_sat);
    $readmemh("tests/cases/loop_variants.hex", loop_var);
    $readmemh("tests/cases/loop_offsets.hex", loop_offsets);
    $readmemh("tests/cases/loop_equal.hex", loop_equal);
    $readmemh("tests/cases/loop_sweep.hex", loop_sweep);
    $readmemh("tests/cases/adc_workload.hex", adc_work);
    $readmemh("tests/cases/adc_lanes.hex", adc_lanes);
    $readmemh("tests/cases/adc_saturation.hex", adc_sat);
    $readmemh("tests/cases/adc_variants.hex", adc_var);
    $readmemh("tests/cases/phase_lanes.hex", phase_lanes);

    // the layout and the clock plan of the files must match this bench
    if (params[P_END] !== END_MARKER || params[P_ALIGNMENTS] != ALIGN || params[P_ADC_COUNT] != ADC_COUNT)
      fail("tests/cases/params.hex does not match the testbench layout");
    if (params[P_W_FIRINGS] != 6 || params[P_A_FIRINGS] != 7 || params[P_V_COUNT] != 4
        || params[P_OFFSET_COUNT] != 7)
      fail("tests/cases/params.hex scenario sizes do not match the testbench");
    if (params[P_HCLK_RISE] != HCLK_RISE_PS)
      fail("tests/cases/params.hex hclk phase differs from the testbench clocks");
    for (int p = 0; p < 4; p++)
      if (params[P_MON_RISE + p] != MON_RISE_PS[p])
        fail("tests/cases/params.hex clk_mon phase differs from the testbench clocks");
    if (edge_ps(0) != longint'(params[P_CORE_RISE]))
      info("note: clk_core period differs from the case files, closed-loop checks will not match");
    if (errors != 0)
      finish_run();
  endtask

  function automatic logic [47:0] tpl_from_file(int shape, int n);
    return shape == 0 ? tpl_file0[n] : tpl_file1[n];
  endfunction

  function automatic logic [31:0] coef_from_file(int setup, int element);
    return coef_file[setup * 32 + element];
  endfunction

  // ------------------------------------------------------------------
  // Register shadows
  // ------------------------------------------------------------------
  logic [31:0] ctrl_q;
  logic [31:0] cap_delay_q;
  logic [31:0] step_mon_q;
  logic [31:0] step_core_q;
  logic [31:0] phase_q;
  logic [31:0] gain_q;
  logic [31:0] tissue_q;
  logic [31:0] timeout_q;
  int          loops_q;
  bit          abort_q;
  bit          run_q;
  int          mac_lanes = 0;
  logic [31:0] coef_q     [16][32];
  bit          coef_known [16][32];
  logic [47:0] tpl_q      [2][256];
  bit [1:0]    tpl_known  [2][256];
  bit          conv_q     [32];
  bit          overrun_q  [32];
  bit          missed_q   [4];
  bit          aborted_q  [4];
  logic [31:0] amp_q      [4][2];

  function automatic void core_reset_shadow();
    ctrl_q      = '0;
    cap_delay_q = '0;
    step_mon_q  = '0;
    step_core_q = '0;
    phase_q     = '0;
    gain_q      = '0;
    tissue_q    = '0;
    timeout_q   = TIMEOUT_RESET;
    loops_q     = 0;
    run_q       = 1'b0;
    for (int e = 0; e < 32; e++) begin
      conv_q[e]    = 1'b0;
      overrun_q[e] = 1'b0;
    end
    for (int p = 0; p < 4; p++) begin
      missed_q[p]  = 1'b0;
      aborted_q[p] = 1'b0;
      amp_q[p][0]  = '0;
      amp_q[p][1]  = '0;
    end
  endfunction

  initial begin
    core_reset_shadow();
    abort_q = 1'b0;
    for (int s = 0; s < 16; s++)
      for (int e = 0; e < 32; e++)
        coef_known[s][e] = 1'b0;
    for (int s = 0; s < 2; s++)
      for (int n = 0; n < 256; n++)
        tpl_known[s][n] = 2'b00;
  end

  always @(negedge rst_core_n)
    core_reset_shadow();

  function automatic logic [31:0] part_status_q(int p);
    logic [31:0] value;
    value = '0;
    for (int e = 0; e < 8; e++) begin
      value[e]     = conv_q[8 * p + e];
      value[8 + e] = overrun_q[8 * p + e];
    end
    value[16] = missed_q[p];
    value[17] = aborted_q[p];
    return value;
  endfunction

  function automatic logic [15:0] coef_addr(int setup, int element);
    return A_COEF | 16'((element / 8) << 9) | 16'(setup << 5) | 16'((element % 8) << 2);
  endfunction

  function automatic logic [15:0] tpl_addr(int shape, int n, int upper);
    return A_TEMPLATE | 16'(shape << 11) | 16'(n << 3) | 16'(upper << 2);
  endfunction

  function automatic logic [15:0] capture_addr(int p, int word);
    return A_CAPTURE | 16'(p << 10) | 16'(word << 2);
  endfunction

  function automatic logic [15:0] amp_addr(int p, int lane);
    return A_AMP + 16'(8 * p + 4 * lane);
  endfunction

  function automatic logic [31:0] ctrl_word(bit run, bit adapt, int setup, int shape, int lane0, int lane1);
    return {13'd0, 3'(lane1), 1'b0, 3'(lane0), 3'd0, 1'(shape), 4'(setup), 2'd0, adapt, run};
  endfunction

  function automatic void shadow_write(logic [15:0] addr, logic [31:0] data);
    int p;
    if (addr == A_CTRL) begin
      ctrl_q = data & CTRL_MASK;
      run_q  = data[0];
    end
    else if (addr == A_CAP_DELAY)
      cap_delay_q = data & 32'hFF;
    else if (addr == A_STEP_MON)
      step_mon_q = data & 32'hFFFF;
    else if (addr == A_STEP_CORE)
      step_core_q = data & 32'hFFFF;
    else if (addr == A_PHASE_START)
      phase_q = data & 32'hFFFF;
    else if (addr == A_GAIN)
      gain_q = data;
    else if (addr == A_TISSUE)
      tissue_q = data;
    else if (addr == A_TIMEOUT)
      timeout_q = data & 32'h7FF;
    else if (addr == A_HSTATUS) begin
      if (data[1])
        abort_q = 1'b0;
    end
    else if (addr >= A_PART_STATUS && addr < A_PART_STATUS + 16) begin
      p = (addr - A_PART_STATUS) / 4;
      for (int e = 0; e < 8; e++)
        if (data[8 + e])
          overrun_q[8 * p + e] = 1'b0;
      if (data[16])
        missed_q[p] = 1'b0;
      if (data[17])
        aborted_q[p] = 1'b0;
    end
    else if (addr >= A_TEMPLATE && addr < A_TEMPLATE + 16'h1000) begin
      int shape;
      int n;
      shape = addr[11];
      n     = addr[10:3];
      if (addr[2]) begin
        tpl_q[shape][n][47:32] = data[15:0];
        tpl_known[shape][n][1] = 1'b1;
      end
      else begin
        tpl_q[shape][n][31:0]  = data;
        tpl_known[shape][n][0] = 1'b1;
      end
    end
    else if (addr >= A_COEF && addr < A_COEF + 16'h0800) begin
      coef_q[addr[8:5]][8 * addr[10:9] + addr[4:2]]     = data;
      coef_known[addr[8:5]][8 * addr[10:9] + addr[4:2]] = 1'b1;
    end
  endfunction

  // Expected read value of an address, where the bench knows it.
  function automatic bit shadow_read(logic [15:0] addr, output logic [31:0] value);
    value = '0;
    if (addr == A_ID)
      value = ID_VALUE;
    else if (addr == A_HSTATUS)
      value = {30'd0, abort_q, 1'b0};
    else if (addr == A_CONFIG) begin
      value = 32'(mac_lanes);
      return mac_lanes != 0;
    end
    else if (addr == A_CTRL)
      value = ctrl_q;
    else if (addr == A_CMD)
      value = '0;
    else if (addr == A_CAP_DELAY)
      value = cap_delay_q;
    else if (addr == A_STEP_MON)
      value = step_mon_q;
    else if (addr == A_STEP_CORE)
      value = step_core_q;
    else if (addr == A_PHASE_START)
      value = phase_q;
    else if (addr == A_GAIN)
      value = gain_q;
    else if (addr == A_TISSUE)
      value = tissue_q;
    else if (addr == A_TIMEOUT)
      value = timeout_q;
    else if (addr >= A_PART_STATUS && addr < A_PART_STATUS + 16)
      value = part_status_q((addr - A_PART_STATUS) / 4);
    else if (addr >= A_AMP && addr < A_AMP + 32)
      value = amp_q[(addr - A_AMP) / 8][addr[2]];
    else if (addr >= A_TEMPLATE && addr < A_TEMPLATE + 16'h1000) begin
      if (!tpl_known[addr[11]][addr[10:3]][addr[2]])
        return 0;
      value = addr[2] ? {16'd0, tpl_q[addr[11]][addr[10:3]][47:32]} : tpl_q[addr[11]][addr[10:3]][31:0];
    end
    else if (addr >= A_COEF && addr < A_COEF + 16'h0800) begin
      if (!coef_known[addr[8:5]][8 * addr[10:9] + addr[4:2]])
        return 0;
      value = coef_q[addr[8:5]][8 * addr[10:9] + addr[4:2]];
    end
    else
      return 0;
    return 1;
  endfunction

  // ------------------------------------------------------------------
  // Fire strobes
  // ------------------------------------------------------------------
  longint fire_q    [32][$];
  logic   fire_hold [32];

  initial
    for (int e = 0; e < 32; e++)
      fire_hold[e] = 1'b0;

  // Strobes change 0.8 ns after a clk_core edge for the edge that follows.
  always @(posedge clk_core) begin
    longint upcoming;
    logic   level;
    #0.8;
    upcoming = cyc + 1;
    for (int e = 0; e < 32; e++) begin
      level = fire_hold[e];
      while (fire_q[e].size() > 0 && fire_q[e][0] + FIRE_WIDTH <= upcoming)
        void'(fire_q[e].pop_front());
      foreach (fire_q[e][i])
        if (fire_q[e][i] <= upcoming && upcoming < fire_q[e][i] + FIRE_WIDTH)
          level = 1'b1;
      fire[e] = level;
    end
  end

  // First sampled high at clk_core edge k; at least two edges ahead.
  task automatic strobe(int element, longint k);
    if (k < cyc + 2)
      fail($sformatf("testbench strobe of element %0d scheduled too late", element));
    fire_q[element].push_back(k);
  endtask

  // ------------------------------------------------------------------
  // Waveform checker
  // ------------------------------------------------------------------
  logic signed [15:0] sram_wave  [32][256];
  bit                 sram_known [32];
  bit                 zero_next  [32];
  bit                 record_next [32];
  logic signed [15:0] recorded    [32][256];
  int                 recorded_count [32];
  longint             play_strobe [32][2];
  int                 play_mode   [32][2];
  logic signed [15:0] play_wave   [32][2][256];
  int                 play_latest [32];
  logic [31:0]        fire_seen = '0;
  bit                 checker_on = 1'b0;
  longint             meas_from = NONE;
  longint             meas_to = NONE;
  longint             meas_cycles = 0;
  longint             meas_valid = 0;
  int                 wave_reports = 0;
  longint             last_start [32];
  int                 playbacks = 0;
  bit                 ignore_element [32];

  initial
    for (int e = 0; e < 32; e++) begin
      sram_known[e]     = 1'b0;
      zero_next[e]      = 1'b0;
      record_next[e]    = 1'b0;
      play_strobe[e][0] = NONE;
      play_strobe[e][1] = NONE;
      play_latest[e]    = 0;
      last_start[e]     = NONE;
      ignore_element[e] = 1'b0;
    end

  function automatic void stop_playback();
    for (int e = 0; e < 32; e++) begin
      play_strobe[e][0] = NONE;
      play_strobe[e][1] = NONE;
    end
  endfunction

  function automatic void strobe_seen(int e, longint m);
    int slot;
    if (!checker_on || !run_q)
      return;
    if (play_strobe[e][play_latest[e]] != NONE && m < play_strobe[e][play_latest[e]] + 256) begin
      overrun_q[e] = 1'b1;
      return;
    end
    slot = 1 - play_latest[e];
    play_latest[e]       = slot;
    play_strobe[e][slot] = m;
    last_start[e]        = m;
    playbacks++;
    if (zero_next[e]) begin
      play_mode[e][slot] = PLAY_ZERO;
      overrun_q[e]       = 1'b1;
      zero_next[e]       = 1'b0;
    end
    else if (record_next[e]) begin
      play_mode[e][slot] = PLAY_RECORD;
      recorded_count[e]  = 0;
      record_next[e]     = 1'b0;
    end
    else if (!sram_known[e])
      play_mode[e][slot] = PLAY_UNKNOWN;
    else begin
      play_mode[e][slot] = PLAY_NORMAL;
      for (int n = 0; n < 256; n++)
        play_wave[e][slot][n] = sram_wave[e][n];
    end
  endfunction

  always @(posedge clk_core) begin
    logic [31:0] rising;
    rising    = fire & ~fire_seen;
    fire_seen = fire;
    if (rst_core_n === 1'b1)
      for (int e = 0; e < 32; e++)
        if (rising[e])
          strobe_seen(e, cyc);
  end

  always @(negedge clk_core) begin
    longint             m;
    int                 valid;
    int                 slot;
    int                 mode;
    logic signed [15:0] got;
    logic signed [15:0] want;
    bit                 check;
    if (checker_on) begin
      m     = cyc;
      valid = 0;
      if (rst_core_n !== 1'b1)
        stop_playback();
      for (int e = 0; e < 32; e++) begin
        got   = wave_out[16 * e +: 16];
        want  = '0;
        check = 1'b1;
        mode  = -1;
        for (int k = 0; k < 2; k++)
          if (play_strobe[e][k] != NONE && m >= play_strobe[e][k] + 8 && m < play_strobe[e][k] + 264) begin
            slot = k;
            mode = play_mode[e][k];
          end
        if (mode == PLAY_NORMAL)
          want = play_wave[e][slot][m - play_strobe[e][slot] - 8];
        else if (mode == PLAY_RECORD) begin
          recorded[e][m - play_strobe[e][slot] - 8] = got;
          recorded_count[e]++;
          check = 1'b0;
        end
        else if (mode == PLAY_UNKNOWN || ignore_element[e])
          check = 1'b0;
        if (check && got !== want) begin
          wave_reports++;
          if (wave_reports <= 12)
            fail($sformatf("wave_out element %0d at edge %0d: expected %0d, seen %0d (%s)", e, m, want,
                           got, mode < 0 ? "not playing" : $sformatf("sample %0d of the strobe at edge %0d",
                           m - play_strobe[e][slot] - 8, play_strobe[e][slot])));
          else
            errors++;
        end
        else if (mode == PLAY_NORMAL)
          valid++;
      end
      if (m >= meas_from && m <= meas_to) begin
        meas_cycles += 1;
        meas_valid  += valid;
      end
    end
  end

  function automatic void set_wave(int e, int shape, logic [31:0] coef, bit known);
    bit tpl_ok;
    tpl_ok = 1'b1;
    for (int n = 0; n < 256; n++) begin
      sram_wave[e][n] = rebuild_sample(tpl_q[shape][n], coef);
      tpl_ok &= (tpl_known[shape][n] == 2'b11);
    end
    sram_known[e] = known & tpl_ok;
  endfunction

  function automatic void apply_rebuild(int setup, int shape);
    for (int e = 0; e < 32; e++)
      set_wave(e, shape, coef_q[setup][e], coef_known[setup][e]);
  endfunction

  function automatic void forget_waves();
    for (int e = 0; e < 32; e++)
      sram_known[e] = 1'b0;
  endfunction

  // The next accepted strobe of the element is recorded instead of checked.
  function automatic void record_strobe(int e);
    record_next[e]    = 1'b1;
    recorded_count[e] = 0;
  endfunction

  // A recorded playback with a free outcome: zeros with overrun, or the whole
  // waveform of the shadows.
  function automatic void check_recorded(int e, string what);
    int first_wave;
    int first_zero;
    if (record_next[e] || recorded_count[e] != 256) begin
      fail($sformatf("element %0d %s: %0d of 256 samples recorded", e, what, recorded_count[e]));
      return;
    end
    if (!sram_known[e]) begin
      fail($sformatf("element %0d %s: no known waveform to compare", e, what));
      return;
    end
    first_wave = -1;
    first_zero = -1;
    for (int n = 255; n >= 0; n--) begin
      if (recorded[e][n] !== 16'sd0)
        first_zero = n;
      if (recorded[e][n] !== sram_wave[e][n])
        first_wave = n;
    end
    if (first_zero < 0)
      overrun_q[e] = 1'b1;
    else if (first_wave >= 0)
      fail($sformatf("element %0d %s: neither zeros nor its rebuilt waveform, sample %0d is %0d, rebuilt %0d",
                     e, what, first_wave, recorded[e][first_wave], sram_wave[e][first_wave]));
  endfunction

  // A recorded playback that must be the whole waveform of the shadows.
  function automatic void check_played(int e, string what);
    int    first_wrong;
    bit    zeros;
    string played;
    if (record_next[e] || recorded_count[e] != 256) begin
      fail($sformatf("element %0d %s: %0d of 256 samples recorded", e, what, recorded_count[e]));
      return;
    end
    first_wrong = -1;
    zeros       = 1'b1;
    for (int n = 255; n >= 0; n--) begin
      if (recorded[e][n] !== 16'sd0)
        zeros = 1'b0;
      if (recorded[e][n] !== sram_wave[e][n])
        first_wrong = n;
    end
    played = "zeros";
    if (!zeros)
      played = "other samples than its rebuilt waveform";
    if (first_wrong >= 0)
      fail($sformatf("element %0d %s: played %s, sample %0d is %0d, rebuilt %0d", e, what, played, first_wrong,
                     recorded[e][first_wrong], sram_wave[e][first_wrong]));
  endfunction

  // ------------------------------------------------------------------
  // Monitor ADC driver
  // ------------------------------------------------------------------
  typedef struct {
    longint t0_ps;
    longint t0_edge;
    longint strobe_edge;
    int     cap_delay;
    int     mode;
    int     firing;
    int     element [2];
    int     file;
    int     base [2];
    int     slot;
  } adc_plan_t;

  adc_plan_t   adc_plan   [4][$];
  longint      sample_lead = 0;           // plan cycles after the strobe
  logic [11:0] driven     [4][SLOTS][2][ADC_COUNT];
  int          driven_top [4][SLOTS];
  int          slot_next  [4];
  int          quiet_index [4];

  initial
    for (int p = 0; p < 4; p++) begin
      slot_next[p]   = 0;
      quiet_index[p] = 0;
    end

  function automatic longint first_fall_after(int p, longint t);
    longint fall;
    longint gap;
    fall = MON_RISE_PS[p] + 10000;
    gap  = (fall - t - 1) % 20000;
    if (gap < 0)
      gap += 20000;
    return t + 1 + gap;
  endfunction

  // Sample i is taken on the i-th falling edge of clk_mon<p> after edge t0_edge.
  function automatic int adc_add(int p, longint t0_edge, int mode, int firing, int element0, int element1,
                                 int file, int base0, int base1);
    adc_plan_t plan;
    plan.t0_edge     = t0_edge;
    plan.t0_ps       = edge_ps(t0_edge);
    plan.strobe_edge = t0_edge - sample_lead;
    plan.cap_delay   = cap_delay_q;
    plan.mode        = mode;
    plan.firing      = firing;
    plan.element[0]  = element0;
    plan.element[1]  = element1;
    plan.file        = file;
    plan.base[0]     = base0;
    plan.base[1]     = base1;
    plan.slot        = slot_next[p];
    slot_next[p]    = (slot_next[p] + 1) % SLOTS;
    driven_top[p][plan.slot] = -1;
    adc_plan[p].push_back(plan);
    while (adc_plan[p].size() > 12)
      void'(adc_plan[p].pop_front());
    return plan.slot;
  endfunction

  // The first sample must fall 1.5 to 4.5 clk_mon periods after the start
  // toggle, which leaves CAP_DELAY + 3 to CAP_DELAY + 6 cycles after the strobe.
  function automatic void check_start_window(int p, int slot, int j0);
    longint first;
    longint early;
    longint late;
    foreach (adc_plan[p][n])
      if (adc_plan[p][n].slot == slot) begin
        first = first_fall_after(p, adc_plan[p][n].t0_ps) + longint'(j0) * 20000;
        early = edge_ps(adc_plan[p][n].strobe_edge + adc_plan[p][n].cap_delay + 3) + 30000;
        late  = edge_ps(adc_plan[p][n].strobe_edge + adc_plan[p][n].cap_delay + 6) + 90000;
        if (first < early || first > late)
          fail($sformatf("partition %0d took its first capture sample %0d ps after the strobe at edge %0d, outside %0d to %0d ps (CAP_DELAY %0d)",
                         p, first - edge_ps(adc_plan[p][n].strobe_edge), adc_plan[p][n].strobe_edge,
                         early - edge_ps(adc_plan[p][n].strobe_edge), late - edge_ps(adc_plan[p][n].strobe_edge),
                         adc_plan[p][n].cap_delay));
        return;
      end
    fail($sformatf("testbench has no sample plan %0d for partition %0d", slot, p));
  endfunction

  function automatic logic [11:0] file_sample(int file, int index);
    return file == SAT_FILE ? adc_sat[index] : adc_var[index];
  endfunction

  for (genvar p = 0; p < 4; p++) begin : g_adc
    always @(posedge clk_mon[p]) begin
      longint      fall;
      longint      first;
      int          plan;
      int          index;
      logic [11:0] value [2];
      fall = now_ps() + 10000;
      plan = -1;
      for (int n = adc_plan[p].size() - 1; n >= 0; n--)
        if (plan < 0 && adc_plan[p][n].t0_ps < fall)
          plan = n;
      index = 0;
      if (plan >= 0) begin
        first = first_fall_after(p, adc_plan[p][plan].t0_ps);
        index = int'((fall - first) / 20000);
      end
      for (int k = 0; k < 2; k++) begin
        if (plan < 0 || adc_plan[p][plan].mode == ADC_QUIET)
          value[k] = 12'(adc_noise(p, k, 999, quiet_index[p]));
        else if (adc_plan[p][plan].mode == ADC_DRIVER)
          value[k] = driver_adc($signed(wave_out[16 * adc_plan[p][plan].element[k] +: 16]),
                                adc_noise(p, k, adc_plan[p][plan].firing, index),
                                int'(params[P_DRV_LINEAR]), int'(params[P_DRV_SQUARE]));
        else if (index < ADC_COUNT)
          value[k] = file_sample(adc_plan[p][plan].file, adc_plan[p][plan].base[k] + index);
        else
          value[k] = '0;
        if (plan >= 0 && index < ADC_COUNT) begin
          driven[p][adc_plan[p][plan].slot][k][index] = value[k];
          if (k == 1)
            driven_top[p][adc_plan[p][plan].slot] = index;
        end
      end
      quiet_index[p]++;
      #3;
      mon_data[p] = {value[1], value[0]};
    end
  end

  // ------------------------------------------------------------------
  // AHB-Lite master
  // ------------------------------------------------------------------
  typedef struct {
    bit          write;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] rdata;
    bit          error;
    bit          done;
    int          waits;
    longint      accept_ps;
    longint      done_ps;
  } xfer_t;

  xfer_t xq [$];
  bit    engine_dp      = 1'b0;
  bit    ahb_abort      = 1'b0;
  bit    ahb_monitor_on = 1'b0;
  int    max_waits      = 0;

  function automatic xfer_t xfer(bit write, logic [15:0] addr, logic [31:0] wdata = '0,
                                 logic [2:0] size = S_WORD, logic [1:0] trans = T_NONSEQ);
    xfer_t t;
    t.write     = write;
    t.addr      = addr;
    t.wdata     = wdata;
    t.size      = size;
    t.trans     = trans;
    t.rdata     = '0;
    t.error     = 1'b0;
    t.done      = 1'b0;
    t.waits     = 0;
    t.accept_ps = -1;
    t.done_ps   = -1;
    return t;
  endfunction

  // Runs the transfers in xq from a drive point (3 ns after a rising hclk edge)
  // and returns at the drive point after the last one completes.
  task automatic ahb_engine(bit pipelined);
    int next;
    int data;
    int shown;
    int finishing;
    bit error_first;
    bit accepted;
    next        = 0;
    data        = -1;
    error_first = 1'b0;
    while ((next < xq.size() || data >= 0) && !ahb_abort) begin
      shown = -1;
      if (next < xq.size() && (pipelined || data < 0)) begin
        shown  = next;
        hsel   = 1'b1;
        haddr  = xq[next].addr;
        htrans = xq[next].trans;
        hwrite = xq[next].write;
        hsize  = xq[next].size;
      end
      else begin
        hsel   = 1'b0;
        htrans = T_IDLE;
        hwrite = 1'b0;
      end
      if (data >= 0)
        hwdata = xq[data].wdata;
      engine_dp = data >= 0;
      @(negedge hclk);
      if (ahb_abort)
        break;
      finishing = -1;
      if (data >= 0) begin
        if (hreadyout !== 1'b1) begin
          if (hresp === 1'b1) begin
            if (error_first)
              fail($sformatf("AHB 0x%04h: ERROR first cycle repeated", xq[data].addr));
            error_first = 1'b1;
          end
          else begin
            if (error_first)
              fail($sformatf("AHB 0x%04h: ERROR first cycle not followed by the second", xq[data].addr));
            error_first = 1'b0;
            xq[data].waits++;
          end
          if (!xq[data].trans[1])
            fail($sformatf("AHB 0x%04h: IDLE or BUSY transfer not answered at once", xq[data].addr));
        end
        else begin
          if (hresp === 1'b1 && !error_first)
            fail($sformatf("AHB 0x%04h: ERROR without its first cycle", xq[data].addr));
          if (hresp !== 1'b1 && error_first)
            fail($sformatf("AHB 0x%04h: ERROR first cycle ended with OKAY", xq[data].addr));
          if (hresp === 1'b1 && !xq[data].trans[1])
            fail($sformatf("AHB 0x%04h: IDLE or BUSY transfer got ERROR", xq[data].addr));
          xq[data].rdata = hrdata;
          xq[data].error = hresp === 1'b1;
          xq[data].done  = 1'b1;
          finishing      = data;
          error_first    = 1'b0;
        end
      end
      accepted = shown >= 0 && hready === 1'b1;
      @(posedge hclk);
      if (finishing >= 0) begin
        xq[finishing].done_ps = now_ps();
        if (xq[finishing].waits > max_waits && xq[finishing].trans[1])
          max_waits = xq[finishing].waits;
        data = -1;
      end
      if (accepted) begin
        data                = shown;
        xq[data].accept_ps  = now_ps();
        next++;
      end
      #3;
    end
    hsel      = 1'b0;
    htrans    = T_IDLE;
    hwrite    = 1'b0;
    engine_dp = 1'b0;
  endtask

  // Outside its own data phases the slave must be ready with OKAY, also in hresetn.
  always @(negedge hclk)
    if (ahb_monitor_on && !engine_dp) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("AHB slave shows hreadyout %b hresp %b outside a data phase", hreadyout, hresp));
      if (hresetn !== 1'b1 && hrdata !== '0)
        fail("hrdata not 0 during hresetn");
    end

  task automatic ahb_sync();
    @(posedge hclk);
    #3;
  endtask

  // One process runs every host access and its checks, so that code exists
  // once in the compiled bench rather than at each call site.
  localparam int OP_QUEUE  = 0;
  localparam int OP_RAW    = 1;
  localparam int OP_WRITE  = 2;
  localparam int OP_READ   = 3;
  localparam int OP_EXPECT = 4;
  localparam int OP_CHECK  = 5;
  localparam int OP_ERROR  = 6;

  bit          op_request = 1'b0;
  int          op_kind;
  bit          op_write;
  logic [15:0] op_addr;
  logic [31:0] op_data;
  logic [31:0] op_mask;
  logic [2:0]  op_size;
  logic [1:0]  op_trans;
  bit          op_hclk_decided;
  bit          op_pipelined;
  bit          op_now;
  string       op_what;
  xfer_t       op_result;

  function automatic bit hclk_side(logic [15:0] addr);
    return addr == A_ID || addr == A_HSTATUS || addr == A_CONFIG;
  endfunction

  initial forever begin
    xfer_t       r;
    logic [31:0] expected;
    wait (op_request);
    if (op_kind != OP_QUEUE) begin
      xq.delete();
      xq.push_back(xfer(op_write, op_addr, op_data, op_size, op_trans));
    end
    if (!op_now)
      ahb_sync();
    ahb_engine(op_kind == OP_QUEUE ? op_pipelined : 1'b0);
    r         = xq[0];
    op_result = r;
    if (op_kind != OP_QUEUE && r.done && r.trans[1] && r.waits > 100)
      fail($sformatf("AHB 0x%04h held hreadyout low for %0d hclk cycles", r.addr, r.waits));
    if (op_kind >= OP_WRITE && op_kind <= OP_CHECK && hclk_side(r.addr) && r.waits != 0)
      fail($sformatf("hclk-side register 0x%04h answered with %0d wait states", r.addr, r.waits));
    if (op_kind >= OP_WRITE && op_kind <= OP_CHECK && r.error)
      fail($sformatf("%s of 0x%04h got ERROR", op_write ? "write" : "read", r.addr));
    if (op_kind == OP_WRITE && !r.error)
      shadow_write(r.addr, r.wdata);
    if (op_kind == OP_CHECK)
      if (!shadow_read(r.addr, expected))
        fail($sformatf("testbench has no expected value for 0x%04h", r.addr));
      else
        op_data = expected;
    if ((op_kind == OP_EXPECT || op_kind == OP_CHECK) && (r.rdata & op_mask) !== (op_data & op_mask))
      fail($sformatf("read of 0x%04h %s: expected 0x%08h, seen 0x%08h", r.addr, op_what, op_data & op_mask,
                     r.rdata & op_mask));
    if (op_kind == OP_ERROR && !r.error)
      fail($sformatf("%s %s of 0x%04h size %0d: OKAY where ERROR is due", op_what, op_write ? "write" : "read",
                     r.addr, r.size));
    else if (op_kind == OP_ERROR && op_hclk_decided && r.waits != 0)
      fail($sformatf("%s ERROR for 0x%04h came after %0d wait states, not at once", op_what, r.addr, r.waits));
    op_request = 1'b0;
  end

  task automatic ahb_op(int kind, bit write, logic [15:0] addr, logic [31:0] data = '0, logic [31:0] mask = '1,
                        string what = "", logic [2:0] size = S_WORD, logic [1:0] trans = T_NONSEQ,
                        bit hclk_decided = 1'b1, bit now = 1'b0);
    op_kind         = kind;
    op_write        = write;
    op_addr         = addr;
    op_data         = data;
    op_mask         = mask;
    op_what         = what;
    op_size         = size;
    op_trans        = trans;
    op_hclk_decided = hclk_decided;
    op_now          = now;
    op_request      = 1'b1;
    wait (!op_request);
  endtask

  // Runs the transfers already in xq.
  task automatic run_engine(bit pipelined, bit sync);
    op_kind      = OP_QUEUE;
    op_pipelined = pipelined;
    op_now       = !sync;
    op_request   = 1'b1;
    wait (!op_request);
  endtask

  task automatic access(bit write, logic [15:0] addr, logic [31:0] wdata, output xfer_t result,
                        input logic [2:0] size = S_WORD, input logic [1:0] trans = T_NONSEQ);
    ahb_op(OP_RAW, write, addr, wdata, '1, "", size, trans);
    result = op_result;
  endtask

  // Same, from the current moment, which must lie in the first half of an hclk cycle.
  task automatic access_now(bit write, logic [15:0] addr, logic [31:0] wdata, output xfer_t result);
    ahb_op(OP_RAW, write, addr, wdata, '1, "", S_WORD, T_NONSEQ, 1'b1, 1'b1);
    result = op_result;
  endtask

  task automatic wr(logic [15:0] addr, logic [31:0] data);
    ahb_op(OP_WRITE, 1'b1, addr, data);
  endtask

  task automatic rd(logic [15:0] addr, output logic [31:0] data);
    ahb_op(OP_READ, 1'b0, addr);
    data = op_result.rdata;
  endtask

  task automatic rd_expect(logic [15:0] addr, logic [31:0] expected, string what = "", logic [31:0] mask = '1);
    ahb_op(OP_EXPECT, 1'b0, addr, expected, mask, what);
  endtask

  // Reads an address whose value the shadows know.
  task automatic rd_check(logic [15:0] addr, string what = "");
    ahb_op(OP_CHECK, 1'b0, addr, '0, '1, what);
  endtask

  // A transfer that must get ERROR; hclk_decided ones without wait states.
  task automatic expect_error(bit write, logic [15:0] addr, logic [2:0] size = S_WORD, bit hclk_decided = 1,
                              string what = "");
    ahb_op(OP_ERROR, write, addr, 32'hA5A5_5A5A, '1, what, size, T_NONSEQ, hclk_decided);
  endtask

  task automatic poll_core_ready(longint max_polls = 40);
    logic [31:0] data;
    for (int n = 0; n < max_polls; n++) begin
      rd(A_HSTATUS, data);
      if (!data[0])
        return;
    end
    fail("HSTATUS.CORE_RESET stays 1 after the core reset was released");
  endtask

  task automatic read_seq(output logic [31:0] status);
    rd(A_SEQ_STATUS, status);
    if (status[7:4] != 0 || status[31:21] != 0)
      fail($sformatf("SEQ_STATUS reserved bits set: 0x%08h", status));
  endtask

  // Waits until SEQ_STATUS.LOOPS reaches target; seen_ps is the completion of that poll.
  task automatic wait_loops(int target, longint deadline, output longint seen_ps);
    xfer_t       r;
    logic [31:0] status;
    seen_ps = -1;
    while (cyc < deadline) begin
      access(0, A_SEQ_STATUS, '0, r);
      if (r.error)
        fail("read of SEQ_STATUS got ERROR");
      status = r.rdata;
      if (status[15:8] == 8'(target)) begin
        seen_ps = r.done_ps;
        loops_q = target;
        return;
      end
      if (status[15:8] != 8'(target - 1))
        fail($sformatf("SEQ_STATUS.LOOPS is %0d, expected %0d or %0d", status[15:8], target - 1, target));
    end
    fail($sformatf("loop %0d not counted by edge %0d", target, deadline));
    loops_q = target;
  endtask

  // Waits for a rebuild to end; the sequencer may then be armed again.
  task automatic wait_rebuild_end(longint max_cycles, output bit seen_rebuilding);
    logic [31:0] status;
    longint      deadline;
    deadline        = cyc + max_cycles;
    seen_rebuilding = 1'b0;
    forever begin
      read_seq(status);
      if (status[3])
        seen_rebuilding = 1'b1;
      if (!status[3] && !status[2] && (!status[0] || status[1]))
        return;
      if (cyc > deadline) begin
        fail($sformatf("rebuild not finished within %0d cycles, SEQ_STATUS 0x%08h", max_cycles, status));
        return;
      end
    end
  endtask

  task automatic rebuild_all();
    bit seen;
    wr(A_CMD, 32'h1);
    wait_rebuild_end(4000, seen);
    if (!seen)
      fail("SEQ_STATUS.REBUILDING never read as 1 during a rebuild");
    apply_rebuild(ctrl_q[7:4], ctrl_q[8]);
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------
  task automatic power_up();
    logic [31:0] value;
    rst_core_n = 1'b0;
    hresetn    = 1'b0;
    for (int p = 0; p < partitions; p++)
      rst_mon_n[p] = 1'b0;
    #100;
    rst_core_n = 1'b1;
    for (int p = 0; p < partitions; p++)
      rst_mon_n[p] = 1'b1;
    ahb_sync();
    hresetn        = 1'b1;
    checker_on     = 1'b1;
    ahb_monitor_on = 1'b1;
    poll_core_ready();
    rd(A_CONFIG, value);
    mac_lanes = value[3:0];
  endtask

  // Background reset pulses: a test sets the time (ps) and the length.
  longint core_reset_at  = NONE;
  longint core_reset_len = 100000;
  longint core_reset_ps  = NONE;
  bit     core_reset_hold = 1'b0;
  longint hreset_at      = NONE;
  longint hreset_len     = 100000;
  longint hreset_ps      = NONE;
  longint mon_reset_at  [4] = '{NONE, NONE, NONE, NONE};
  longint mon_reset_len [4] = '{100000, 100000, 100000, 100000};

  initial forever begin
    wait (core_reset_at != NONE);
    if (core_reset_at > now_ps())
      #((core_reset_at - now_ps()) / 1000.0);
    rst_core_n    = 1'b0;
    core_reset_ps = now_ps();
    #(core_reset_len / 1000.0);
    wait (!core_reset_hold);
    rst_core_n    = 1'b1;
    core_reset_at = NONE;
  end

  // hresetn is released at the first drive point after its length.
  initial forever begin
    wait (hreset_at != NONE);
    if (hreset_at > now_ps())
      #((hreset_at - now_ps()) / 1000.0);
    hresetn   = 1'b0;
    ahb_abort = 1'b1;
    hreset_ps = now_ps();
    forever begin
      @(posedge hclk);
      #3;
      if (now_ps() - hreset_ps >= hreset_len)
        break;
    end
    hresetn   = 1'b1;
    hreset_at = NONE;
  end

  for (genvar p = 0; p < 4; p++) begin : g_mon_reset
    initial forever begin
      wait (mon_reset_at[p] != NONE);
      if (mon_reset_at[p] > now_ps())
        #((mon_reset_at[p] - now_ps()) / 1000.0);
      rst_mon_n[p] = 1'b0;
      #(mon_reset_len[p] / 1000.0);
      rst_mon_n[p]    = 1'b1;
      mon_reset_at[p] = NONE;
    end
  end

  task automatic wait_resets_done();
    wait (core_reset_at == NONE && hreset_at == NONE && mon_reset_at[0] == NONE && mon_reset_at[1] == NONE
          && mon_reset_at[2] == NONE && mon_reset_at[3] == NONE);
  endtask

  // Strobes sampled at the next clk_core edge.
  task automatic fire_now(logic [31:0] mask);
    for (int e = 0; e < elements; e++)
      if (mask[e]) begin
        fire[e] = 1'b1;
        fire_q[e].push_back(cyc + 1);
      end
  endtask

  // ------------------------------------------------------------------
  // Templates, coefficients and settings
  // ------------------------------------------------------------------
  task automatic run_queue(string what);
    run_engine(1, 1);
    foreach (xq[i]) begin
      if (!xq[i].done || xq[i].error)
        fail($sformatf("%s: transfer to 0x%04h failed", what, xq[i].addr));
      else if (xq[i].write)
        shadow_write(xq[i].addr, xq[i].wdata);
    end
  endtask

  task automatic load_template(int shape);
    logic [47:0] word;
    xq.delete();
    for (int n = 0; n < 256; n++) begin
      word = tpl_from_file(shape, n);
      xq.push_back(xfer(1, tpl_addr(shape, n, 0), word[31:0]));
      xq.push_back(xfer(1, tpl_addr(shape, n, 1), {16'd0, word[47:32]}));
    end
    run_queue("template load");
  endtask

  // Writes setup `setup` with the coefficients of file setup `source`.
  task automatic load_setup(int setup, int source);
    xq.delete();
    for (int e = 0; e < elements; e++)
      xq.push_back(xfer(1, coef_addr(setup, e), coef_from_file(source, e)));
    run_queue("coefficient load");
  endtask

  task automatic program_loop(int cap_delay, logic [31:0] phase, logic [31:0] gain, logic [31:0] timeout);
    xq.delete();
    xq.push_back(xfer(1, A_CAP_DELAY, 32'(cap_delay)));
    xq.push_back(xfer(1, A_STEP_MON, params[P_STEP_MON]));
    xq.push_back(xfer(1, A_STEP_CORE, params[P_STEP_CORE]));
    xq.push_back(xfer(1, A_PHASE_START, phase));
    xq.push_back(xfer(1, A_GAIN, gain));
    xq.push_back(xfer(1, A_TISSUE, params[P_TISSUE]));
    xq.push_back(xfer(1, A_TIMEOUT, timeout));
    run_queue("loop settings");
  endtask

  // Every rebuilt waveform of the bench's arithmetic against the reference model.
  task automatic self_check_rebuild();
    logic [47:0] word;
    logic [15:0] want;
    int          shape;
    int          setup;
    int          bad;
    bad = 0;
    for (int w = 0; w < 4; w++) begin
      shape = w < 2 ? 0 : 1;
      setup = w == 0 ? 0 : w == 1 ? 1 : w == 2 ? 3 : 2;
      for (int e = 0; e < elements; e++)
        for (int n = 0; n < 256; n++) begin
          word = tpl_from_file(shape, n);
          want = w == 0 ? wave_file0[256 * e + n] : w == 1 ? wave_file1[256 * e + n]
               : w == 2 ? wave_file2[256 * e + n] : wave_file3[256 * e + n];
          if (rebuild_sample(word, coef_from_file(setup, e)) !== want)
            bad++;
        end
    end
    if (bad != 0)
      fail($sformatf("testbench rebuild differs from the reference model in %0d samples", bad));
  endtask

  // Elements of the firing pattern: fire every element in the mask at base + delay.
  task automatic fire_all(longint base, logic [31:0] mask, bit focused);
    for (int e = 0; e < elements; e++)
      if (mask[e])
        strobe(e, base + (focused ? longint'(params[P_DELAY + e]) : 0));
  endtask

  task automatic wait_quiet();
    longint last;
    last = NONE;
    for (int e = 0; e < elements; e++)
      for (int k = 0; k < lanes; k++)
        if (play_strobe[e][k] > last)
          last = play_strobe[e][k];
    if (last != NONE)
      wait_edge(last + 300);
  endtask

  // Plays every element once and checks it against the waveform shadows.
  task automatic play_check(logic [31:0] mask = '1);
    longint base;
    base = next_base(8);
    fire_all(base, mask, 1);
    wait_edge(base + 340);
  endtask

  task automatic check_part_status(int p, string what = "");
    rd_check(A_PART_STATUS + 16'(4 * p), what);
  endtask

  // ------------------------------------------------------------------
  // Capture alignment and loop results
  // ------------------------------------------------------------------
  task automatic find_alignment(int p, int slot, output int j0);
    logic [31:0] word [4];
    int          hits;
    bit          hit;
    for (int n = 0; n < 2 * lanes; n++) begin
      rd(capture_addr(p, (n / 2) * 128 + n % 2), word[n]);
      if (word[n][31:24] != 0)
        fail($sformatf("capture word of partition %0d has bits 31:24 set: 0x%08h", p, word[n]));
    end
    hits = 0;
    j0      = -1;
    if (driven_top[p][slot] < ALIGN + 3)
      fail($sformatf("testbench drove only %0d samples to partition %0d", driven_top[p][slot] + 1, p));
    for (int j = 0; j < alignments; j++) begin
      hit = 1'b1;
      for (int k = 0; k < lanes; k++) begin
        hit &= word[2 * k][23:0] == {driven[p][slot][k][j + 1], driven[p][slot][k][j]};
        hit &= word[2 * k + 1][23:0] == {driven[p][slot][k][j + 3], driven[p][slot][k][j + 2]};
      end
      if (hit) begin
        hits++;
        j0 = j;
      end
    end
    if (hits != 1) begin
      fail($sformatf("capture of partition %0d fits %0d alignments of the driven samples (words %h %h %h %h)",
                     p, hits, word[0], word[1], word[2], word[3]));
      j0 = -1;
    end
    else
      check_start_window(p, slot, j0);
  endtask

  task automatic check_capture(int p, int slot, int j0);
    logic [31:0] word;
    logic [31:0] want;
    int          bad;
    bad = 0;
    for (int w = 0; w < 256; w++) begin
      rd(capture_addr(p, w), word);
      want = {8'd0, driven[p][slot][w / 128][j0 + 2 * (w % 128) + 1], driven[p][slot][w / 128][j0 + 2 * (w % 128)]};
      if (word !== want) begin
        bad++;
        if (bad <= 3)
          fail($sformatf("capture word %0d of partition %0d: expected 0x%08h, seen 0x%08h", w, p, want, word));
      end
    end
  endtask

  // Records a lane update in the shadows: amplitude, coefficient, convergence, waveform.
  function automatic void lane_update(int p, int lane, int setup, int element, int shape, logic [31:0] amp,
                                      logic [31:0] coef, bit converged);
    amp_q[p][lane]            = amp;
    coef_q[setup][element]     = coef;
    coef_known[setup][element] = 1'b1;
    conv_q[element]            = converged;
    set_wave(element, shape, coef, 1'b1);
  endfunction

  task automatic check_lane_registers(int p, int setup, int element0, int element1, string what);
    logic [15:0] list [$];
    list = {amp_addr(p, 0), amp_addr(p, 1), coef_addr(setup, element0), coef_addr(setup, element1),
            A_PART_STATUS + 16'(4 * p)};
    foreach (list[i])
      rd_check(list[i], what);
  endtask

  // ------------------------------------------------------------------
  // File-driven loops (variant and saturation data)
  // ------------------------------------------------------------------
  int var_lane [2];
  int var_slot [4];
  int var_j0   [4];

  function automatic logic [31:0] var_word(int variant, int j0, int w);
    return loop_var[(variant * ALIGN + j0) * 6 + w];
  endfunction

  task automatic variant_coefs(int setup, logic [3:0] parts = 4'hF);
    xq.delete();
    for (int p = 0; p < partitions; p++)
      if (parts[p]) begin
        xq.push_back(xfer(1, coef_addr(setup, 8 * p + var_lane[0]), params[P_V_COEF0]));
        xq.push_back(xfer(1, coef_addr(setup, 8 * p + var_lane[1]), params[P_V_COEF1]));
      end
    run_queue("variant coefficients");
  endtask

  task automatic variant_prepare(int setup, int shape, bit run, bit adapt);
    var_lane[0] = params[P_V_LANE0];
    var_lane[1] = params[P_V_LANE1];
    program_loop(params[P_V_CAP_DELAY], params[P_V_PHASE], params[P_V_GAIN], TIMEOUT_RESET);
    variant_coefs(setup);
    wr(A_CTRL, ctrl_word(run, adapt, setup, shape, var_lane[0], var_lane[1]));
  endtask

  // Strobes lane 0 at base and lane 1 at base + delay in the partitions of the mask,
  // and plays the variant's samples to every partition from the first lane strobe.
  task automatic variant_fire(longint base, int variant, logic [3:0] parts = 4'hF,
                              longint delay = params[P_V_LANE1_DELAY], bit all_elements = 1);
    longint t0;
    for (int p = 0; p < partitions; p++) begin
      t0 = delay < 0 ? base + delay : base;
      if (parts[p]) begin
        strobe(8 * p + var_lane[0], base);
        strobe(8 * p + var_lane[1], base + delay);
      end
      var_slot[p] = adc_add(p, t0, ADC_FILE, variant, 8 * p + var_lane[0], 8 * p + var_lane[1], VAR_FILE,
                            (variant * 2) * ADC_COUNT, (variant * 2 + 1) * ADC_COUNT);
    end
    if (all_elements)
      for (int e = 0; e < elements; e++)
        if (e % 8 != var_lane[0] && e % 8 != var_lane[1])
          strobe(e, base + 2);
  endtask

  // Checks partition p after a variant loop; updated selects the lanes that must
  // have been updated, the others must be unchanged.
  task automatic variant_check(int p, int variant, int setup, int shape, logic [1:0] updated, string what);
    int j0;
    j0 = -1;
    if (updated != 0) begin
      find_alignment(p, var_slot[p], j0);
      var_j0[p] = j0;
    end
    if (j0 >= 0 || updated == 0)
      for (int k = 0; k < lanes; k++)
        if (updated[k])
          lane_update(p, k, setup, 8 * p + var_lane[k], shape, var_word(variant, j0, k), var_word(variant, j0, 2 + k),
                      var_word(variant, j0, 4) >> k);
    check_lane_registers(p, setup, 8 * p + var_lane[0], 8 * p + var_lane[1],
                         $sformatf("%s partition %0d variant %0d j0 %0d", what, p, variant, j0));
  endtask

  // Outcome left open (a reset in the loop): flags set means both lanes skipped,
  // flags clear means both updated by the model.
  task automatic variant_check_open(int p, int variant, int setup, int shape, string what);
    logic [31:0] status;
    rd(A_PART_STATUS + 16'(4 * p), status);
    info($sformatf("%s: partition %0d %s", what, p, status[17:16] != 0 ? "skipped" : "captured"));
    missed_q[p]  = status[16];
    aborted_q[p] = status[17];
    variant_check(p, variant, setup, shape, status[17:16] != 0 ? 2'b00 : 2'b11, what);
    if (status[17:16] != 0)
      wr(A_PART_STATUS + 16'(4 * p), 32'h0003_0000);
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("group=%s", group));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    rand_state = seed * 32'h9E37_79B9 + 32'h1234_5677;
    if (rand_state == 0)
      rand_state = 1;
    load_cases();
    self_check_rebuild();
    info($sformatf("test %s %s seed %0d, clk_core %0.3f ns", test_name, group, seed, period_ns));
    run_test();
    finish_run();
  end

  initial begin
    #(4_000_000);
    fail("watchdog: the run did not finish within 4 ms of simulated time");
    finish_run();
  end

  // Each test runs in its own process, which keeps every compiled routine small.
  bit test_start = 1'b0;
  bit test_end   = 1'b0;
  bit hazards_half = 1'b0;
  bit hazards_monitor_done = 1'b0;
  bit hazards_equal_done = 1'b0;

  function automatic bit known_test();
    if (test_name == "reset_min")
      return group == "bridge" || group == "start" || group == "done";
    return test_name inside {"workload", "idle", "regs", "errors", "reset_core", "reset_mon", "reset_ahb",
                             "hazards", "offsets"};
  endfunction

  task automatic run_test();
    if (!known_test()) begin
      fail({"unknown test ", test_name, " ", group});
      return;
    end
    test_start = 1'b1;
    wait (test_end);
  endtask

  initial begin
    wait (test_start);
    if (test_name == "workload") begin
      test_workload();
      test_end = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "idle") begin
      test_idle();
      test_end = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "regs") begin
      test_regs();
      test_end = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "errors") begin
      test_errors();
      test_end = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_end = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "reset_mon") begin
      test_reset_mon();
      test_end = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "reset_ahb") begin
      test_reset_ahb();
      test_end = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "reset_min" && group == "bridge") begin
      test_reset_min_bridge();
      test_end = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "reset_min" && group != "bridge") begin
      test_reset_min_capture(group == "done");
      test_end = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "hazards") begin
      test_hazards_strobes();
      hazards_half = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "hazards") begin
      wait (hazards_half);
      test_hazards_monitor();
      hazards_monitor_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "hazards") begin
      wait (hazards_monitor_done);
      test_hazards_equal_lanes();
      hazards_equal_done = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "hazards") begin
      wait (hazards_equal_done);
      test_hazards_rebuild_start();
      test_end = 1'b1;
    end
  end

  initial begin
    wait (test_start);
    if (test_name == "offsets") begin
      test_offsets();
      test_end = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Test: workload
  // ------------------------------------------------------------------
  task automatic alignment_lane0(int p, int slot, output int j0);
    logic [31:0] word [2];
    int          hits;
    rd(capture_addr(p, 0), word[0]);
    rd(capture_addr(p, 1), word[1]);
    hits = 0;
    j0      = -1;
    for (int j = 0; j < alignments; j++)
      if (word[0] == {8'd0, driven[p][slot][0][j + 1], driven[p][slot][0][j]}
          && word[1] == {8'd0, driven[p][slot][0][j + 3], driven[p][slot][0][j + 2]}) begin
        hits++;
        j0 = j;
      end
    if (hits != 1) begin
      fail($sformatf("lane 0 capture of partition %0d fits %0d alignments (words %h %h)", p, hits,
                     word[0], word[1]));
      j0 = -1;
    end
    else
      check_start_window(p, slot, j0);
  endtask

  task automatic alignment_lane1(int p, int slot, int j0);
    logic [31:0] word [2];
    rd(capture_addr(p, 128), word[0]);
    rd(capture_addr(p, 129), word[1]);
    if (j0 >= 0 && (word[0] != {8'd0, driven[p][slot][1][j0 + 1], driven[p][slot][1][j0]}
                    || word[1] != {8'd0, driven[p][slot][1][j0 + 3], driven[p][slot][1][j0 + 2]}))
      fail($sformatf("lane 1 capture of partition %0d does not start at the lane 0 alignment %0d", p, j0));
  endtask

  function automatic logic [31:0] work_word(int p, int j0, int firing, int w);
    return loop_work[((p * ALIGN + j0) * int'(params[P_W_FIRINGS]) + firing) * LOOP_WORDS + w];
  endfunction

  task automatic workload_run(int firings, bit figures);
    int          shape;
    int          setup;
    int          lane [2];
    int          cap_delay;
    int          element;
    int          j0 [4];
    int          found;
    int          slot [4][8];
    longint      base;
    longint      fire_base;
    longint      t0 [4][8];
    longint      lower_ps;
    longint      seen_ps;
    longint      latency;
    longint      worst_latency;
    longint      first_play;
    longint      last_play;
    longint      delay;
    real         bits;
    real         worst_bits;
    logic [31:0] status;

    shape     = params[P_W_SHAPE];
    setup     = params[P_W_SETUP];
    lane[0]   = params[P_W_LANE0];
    lane[1]   = params[P_W_LANE1];
    cap_delay = params[P_W_CAP_DELAY];

    power_up();
    load_template(shape);
    load_setup(setup, setup);
    program_loop(cap_delay, params[P_W_PHASE], params[P_W_GAIN], TIMEOUT_RESET);
    wr(A_CTRL, ctrl_word(0, 0, setup, shape, lane[0], lane[1]));
    rebuild_all();
    rd(A_CONFIG, status);
    mac_lanes = status[3:0];
    if (status[31:4] != 0 || (mac_lanes != 1 && mac_lanes != 2))
      fail($sformatf("CONFIG reads 0x%08h, MAC_LANES must be 1 or 2", status));

    wr(A_CTRL, ctrl_word(1, 1, setup, shape, lane[0], lane[1]));
    read_seq(status);
    if (status[1:0] != 2'b11 || status[19:16] != 4'(setup) || status[20] != 1'(shape))
      fail($sformatf("SEQ_STATUS after arming is 0x%08h", status));

    // firing pattern of every firing at the shortest pulse interval
    base = next_base(40);
    first_play = 0;
    last_play  = 1000;
    for (int e = 0; e < elements; e++) begin
      delay = params[P_DELAY + e];
      if (delay > first_play)
        first_play = delay;
      if (delay < last_play)
        last_play = delay;
    end
    for (int f = 0; f < firings; f++) begin
      fire_base = base + 2000 * f;
      fire_all(fire_base, '1, 1);
      for (int p = 0; p < partitions; p++) begin
        t0[p][f] = fire_base + longint'(params[P_DELAY + 8 * p + lane[0]]);
        if (fire_base + longint'(params[P_DELAY + 8 * p + lane[1]]) < t0[p][f])
          t0[p][f] = fire_base + longint'(params[P_DELAY + 8 * p + lane[1]]);
        slot[p][f] = adc_add(p, t0[p][f], ADC_DRIVER, f, 8 * p + lane[0], 8 * p + lane[1], 0, 0, 0);
      end
    end
    if (figures)
      $display("FIGURE workload_start_ns %0d", longint'(edge_ps(base) / 1000));

    worst_latency = 0;
    worst_bits    = 1.0e9;
    for (int f = 0; f < firings; f++) begin
      fire_base   = base + 2000 * f;
      meas_from   = fire_base + first_play + 8;
      meas_to     = fire_base + last_play + 8 + 255;
      meas_cycles = 0;
      meas_valid  = 0;
      if (f == firings - 1) begin
        wait_edge(fire_base + 60);
        wr(A_CTRL, ctrl_word(1, 0, setup, shape, lane[0], lane[1]));
      end
      wait_edge(fire_base + 650);
      wait_loops(loops_q + 1, fire_base + 1990, seen_ps);

      lower_ps = 0;
      for (int p = 0; p < partitions; p++)
        if (edge_ps(t0[p][f]) > lower_ps)
          lower_ps = edge_ps(t0[p][f]);
      lower_ps += longint'(real'(cap_delay) * period_ns * 1000.0) + 255 * 20000;
      latency = seen_ps < 0 ? 999999 : ceil_cycles(seen_ps - lower_ps);
      if (latency > worst_latency)
        worst_latency = latency;
      if (meas_cycles > 0) begin
        bits = 16.0 * real'(meas_valid) / real'(meas_cycles);
        if (bits < worst_bits)
          worst_bits = bits;
      end

      // alignment from lane 0, then the waveforms for the next firing
      for (int p = 0; p < partitions; p++) begin
        alignment_lane0(p, slot[p][f], found);
        if (f == 0)
          j0[p] = found;
        else if (found != j0[p]) begin
          fail($sformatf("capture alignment of partition %0d moved from %0d to %0d", p, j0[p], found));
          j0[p] = found;
        end
        for (int k = 0; k < lanes; k++) begin
          element = 8 * p + lane[k];
          if (j0[p] < 0)
            sram_known[element] = 1'b0;
          else
            lane_update(p, k, setup, element, shape, work_word(p, j0[p], f, k), work_word(p, j0[p], f, 2 + k),
                        work_word(p, j0[p], f, 4) >> k);
        end
      end
      for (int p = 0; p < partitions; p++)
        alignment_lane1(p, slot[p][f], j0[p]);
      if (f == 0)
        for (int p = 0; p < partitions; p++)
          for (int k = 0; k < lanes; k++)
            for (int i = 0; i < ADC_COUNT; i++)
              if (driven[p][slot[p][f]][k][i] !== adc_work[(2 * p + k) * ADC_COUNT + i]) begin
                fail($sformatf("driver model of partition %0d lane %0d differs from the reference model at sample %0d (%0d, %0d)",
                               p, k, i, $signed(driven[p][slot[p][f]][k][i]), $signed(adc_work[(2 * p + k) * ADC_COUNT + i])));
                break;
              end
      for (int p = 0; p < partitions; p++)
        check_lane_registers(p, setup, 8 * p + lane[0], 8 * p + lane[1],
                             $sformatf("workload firing %0d partition %0d j0 %0d", f, p, j0[p]));
    end
    meas_from = NONE;
    meas_to   = NONE;
    read_seq(status);
    if (status[3:0] != 0)
      fail($sformatf("SEQ_STATUS after the last loop with ADAPT cleared is 0x%08h", status));
    if (figures) begin
      $display("FIGURE workload_end_ns %0d", now_ns());
      $display("FIGURE wave_bits_per_cycle %0d", longint'(worst_bits));
      $display("FIGURE loop_latency_cycles %0d", worst_latency);
      $display("FIGURE mac_lanes %0d", mac_lanes);
      $display("FIGURE cycles %0d", cyc);
    end
    info($sformatf("workload: %0d firings, alignments %0d %0d %0d %0d, latency bound %0d cycles, %0.1f bits per cycle",
                   firings, j0[0], j0[1], j0[2], j0[3], worst_latency, worst_bits));
  endtask

  task automatic test_workload();
    workload_run(params[P_W_FIRINGS], 1);
  endtask

  // ------------------------------------------------------------------
  // Test: idle
  // ------------------------------------------------------------------
  localparam int SCAN_FIRST = 2;
  localparam int SCAN_QUIET = 2;

  task automatic test_idle();
    logic [31:0] status;
    workload_run(SCAN_FIRST, 0);
    wr(A_CTRL, ctrl_word(0, 0, params[P_W_SETUP], params[P_W_SHAPE], params[P_W_LANE0], params[P_W_LANE1]));
    read_seq(status);
    if (status[3:0] != 0)
      fail($sformatf("SEQ_STATUS with RUN cleared is 0x%08h", status));

    // receive interval: no strobe, no host access
    $display("FIGURE idle_start_ns %0d", now_ns());
    wait_cycles(6000);
    $display("FIGURE idle_end_ns %0d", now_ns());

    // host accesses wake the gates they need
    rd_check(A_CTRL, "after the idle interval");
    wr(coef_addr(9, 29), 32'h1234_8765);
    rd_check(coef_addr(9, 29), "after the idle interval");
    rd_check(tpl_addr(params[P_W_SHAPE], 77, 0), "after the idle interval");
    rd_check(tpl_addr(params[P_W_SHAPE], 77, 1), "after the idle interval");
    for (int p = 0; p < partitions; p++)
      check_part_status(p, "after the idle interval");
    rd_check(amp_addr(3, 1), "after the idle interval");

    // the first firing after the interval plays every element
    wr(A_CTRL, ctrl_word(1, 0, params[P_W_SETUP], params[P_W_SHAPE], params[P_W_LANE0], params[P_W_LANE1]));
    play_check();
    wr(A_CTRL, ctrl_word(0, 0, params[P_W_SETUP], params[P_W_SHAPE], params[P_W_LANE0], params[P_W_LANE1]));
    for (int p = 0; p < partitions; p++)
      check_part_status(p, "after the firing that ends the idle interval");

    receive_scan();
  endtask

  // ------------------------------------------------------------------
  // Test: idle, receive intervals of a scan
  // ------------------------------------------------------------------
  // The remaining firings of the workload case follow at the shortest pulse
  // interval with RUN and ADAPT at 1, as a scanning system runs the block.
  // The interval of scan firing SCAN_QUIET, from the end of its playback to
  // the next strobe, gives the receive activity for idle power. The bench
  // makes no host access in it, and reads that loop's results after the
  // next strobe, before the next loop updates them.
  task automatic receive_scan();
    int          shape;
    int          setup;
    int          lane [2];
    int          found;
    int          firings;
    int          j0 [4];
    int          slot [4][8];
    longint      base;
    longint      fire_base;
    longint      t0;
    longint      seen;
    longint      latest;
    longint      earliest;
    longint      quiet_from;
    longint      quiet_to;
    logic [31:0] status;

    shape    = params[P_W_SHAPE];
    setup    = params[P_W_SETUP];
    lane[0]  = params[P_W_LANE0];
    lane[1]  = params[P_W_LANE1];
    latest   = 0;
    earliest = 1000;
    for (int e = 0; e < elements; e++) begin
      if (params[P_DELAY + e] > latest)
        latest = params[P_DELAY + e];
      if (params[P_DELAY + e] < earliest)
        earliest = params[P_DELAY + e];
    end
    firings = params[P_W_FIRINGS] - SCAN_FIRST;

    // RUN, then RUN and ADAPT, then the arm
    wr(A_CTRL, ctrl_word(1, 0, setup, shape, lane[0], lane[1]));
    wr(A_CTRL, ctrl_word(1, 1, setup, shape, lane[0], lane[1]));
    wait_armed("before the scan");

    base = next_base(40);
    for (int s = 0; s < firings; s++) begin
      fire_base = base + 2000 * s;
      fire_all(fire_base, '1, 1);
      for (int p = 0; p < partitions; p++) begin
        t0 = fire_base + longint'(params[P_DELAY + 8 * p + lane[0]]);
        if (fire_base + longint'(params[P_DELAY + 8 * p + lane[1]]) < t0)
          t0 = fire_base + longint'(params[P_DELAY + 8 * p + lane[1]]);
        slot[p][s] = adc_add(p, t0, ADC_DRIVER, SCAN_FIRST + s, 8 * p + lane[0], 8 * p + lane[1], 0, 0, 0);
      end
    end

    for (int s = 0; s < firings; s++) begin
      fire_base = base + 2000 * s;
      if (s == firings - 1) begin
        wait_edge(fire_base + 60);
        wr(A_CTRL, ctrl_word(1, 0, setup, shape, lane[0], lane[1]));
      end

      // quiet interval: the shadows take the loop from the case file, and
      // its registers are read once the next firing has started
      if (s == SCAN_QUIET) begin
        quiet_from = fire_base + latest + 264;
        quiet_to   = fire_base + 2000 + earliest - 1;
        wait_edge(quiet_from);
        $display("FIGURE receive_start_ns %0d", (edge_ps(quiet_from) + 999) / 1000);
        for (int p = 0; p < partitions; p++)
          for (int k = 0; k < lanes; k++)
            if (j0[p] < 0)
              sram_known[8 * p + lane[k]] = 1'b0;
            else
              lane_update(p, k, setup, 8 * p + lane[k], shape, work_word(p, j0[p], SCAN_FIRST + s, k),
                          work_word(p, j0[p], SCAN_FIRST + s, 2 + k), work_word(p, j0[p], SCAN_FIRST + s, 4) >> k);
        wait_edge(quiet_to);
        $display("FIGURE receive_end_ns %0d", edge_ps(quiet_to) / 1000);
        wait_edge(quiet_to + 2);
        read_seq(status);
        if (status[15:8] != 8'(loops_q + 1) || status[1:0] != 2'b01)
          fail($sformatf("SEQ_STATUS at the strobe after the receive interval is 0x%08h, expected BUSY and %0d loops",
                         status, loops_q + 1));
        loops_q++;
        info($sformatf("scan firing %0d: strobes at edges %0d to %0d, playback ends at edge %0d, loop counted before edge %0d (SEQ_STATUS read by edge %0d), no host access from edge %0d to %0d",
                       SCAN_FIRST + s, fire_base + earliest, fire_base + latest, quiet_from, quiet_to + 1, cyc,
                       quiet_from, quiet_to));
        for (int p = 0; p < partitions; p++)
          check_lane_registers(p, setup, 8 * p + lane[0], 8 * p + lane[1],
                               $sformatf("scan firing %0d partition %0d j0 %0d", SCAN_FIRST + s, p, j0[p]));
        continue;
      end

      wait_edge(fire_base + 650);
      wait_loops(loops_q + 1, fire_base + 1990, seen);
      info($sformatf("scan firing %0d: strobes at edges %0d to %0d, playback ends at edge %0d, loop counted by edge %0d",
                     SCAN_FIRST + s, fire_base + earliest, fire_base + latest, fire_base + latest + 264, cyc));
      // the shadows are due before the next strobe, the lane 1 words before the next capture
      for (int p = 0; p < partitions; p++) begin
        alignment_lane0(p, slot[p][s], found);
        if (s == 0)
          j0[p] = found;
        else if (found != j0[p]) begin
          fail($sformatf("capture alignment of partition %0d moved from %0d to %0d", p, j0[p], found));
          j0[p] = found;
        end
        for (int k = 0; k < lanes; k++)
          if (j0[p] < 0)
            sram_known[8 * p + lane[k]] = 1'b0;
          else
            lane_update(p, k, setup, 8 * p + lane[k], shape, work_word(p, j0[p], SCAN_FIRST + s, k),
                        work_word(p, j0[p], SCAN_FIRST + s, 2 + k), work_word(p, j0[p], SCAN_FIRST + s, 4) >> k);
      end
      for (int p = 0; p < partitions; p++)
        alignment_lane1(p, slot[p][s], j0[p]);
      for (int p = 0; p < partitions; p++)
        check_lane_registers(p, setup, 8 * p + lane[0], 8 * p + lane[1],
                             $sformatf("scan firing %0d partition %0d j0 %0d", SCAN_FIRST + s, p, j0[p]));
    end

    read_seq(status);
    if (status[3:0] != 0)
      fail($sformatf("SEQ_STATUS after the scan with ADAPT cleared is 0x%08h", status));
    wr(A_CTRL, ctrl_word(0, 0, setup, shape, lane[0], lane[1]));
    for (int p = 0; p < partitions; p++)
      check_part_status(p, "after the scan");
  endtask

  // ------------------------------------------------------------------
  // Test: regs
  // ------------------------------------------------------------------
  task automatic reset_values(string what);
    logic [31:0] status;
    logic [15:0] list [$];
    logic [31:0] value [$];
    rd(A_CONFIG, status);
    if (status[31:4] != 0 || (status[3:0] != 1 && status[3:0] != 2))
      fail($sformatf("CONFIG reads 0x%08h, MAC_LANES must be 1 or 2", status));
    mac_lanes = status[3:0];
    list  = {A_ID, A_HSTATUS, A_CTRL, A_CMD, A_SEQ_STATUS, A_CAP_DELAY, A_STEP_MON, A_STEP_CORE, A_PHASE_START,
             A_GAIN, A_TISSUE, A_TIMEOUT};
    status = {30'd0, abort_q, 1'b0};
    value  = {ID_VALUE, status, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
              32'(TIMEOUT_RESET)};
    for (int p = 0; p < partitions; p++) begin
      list.push_back(A_PART_STATUS + 16'(4 * p));
      list.push_back(amp_addr(p, 0));
      list.push_back(amp_addr(p, 1));
      repeat (3) value.push_back(32'h0);
    end
    foreach (list[i])
      rd_expect(list[i], value[i], what);
  endtask

  task automatic field_check(logic [15:0] addr, logic [31:0] value);
    wr(addr, value);
    rd_check(addr, "after a write");
  endtask

  task automatic test_regs();
    logic [31:0] status;
    logic [15:0] addr;
    logic [31:0] value;
    longint      base;
    int          j0;
    int          lane [2];
    logic [15:0] written [$];
    logic [15:0] list [$];
    int          reads  = 48;
    int          writes = 40;

    power_up();
    reset_values("after power-up");

    // read-write fields and reserved bits
    field_check(A_CTRL, 32'hFFFF_FFFE);
    rd_expect(A_SEQ_STATUS, 32'h0, "with ADAPT set and RUN clear");
    field_check(A_CTRL, 32'hA5A5_A5A4);
    field_check(A_CTRL, 32'h5A5A_5A5A & ~32'h1);
    list = {A_CAP_DELAY, A_STEP_MON, A_STEP_CORE, A_PHASE_START, A_GAIN, A_TISSUE, A_TIMEOUT};
    foreach (list[i]) begin
      addr = list[i];
      field_check(addr, 32'hFFFF_FFFF);
      field_check(addr, 32'hA5A5_A5A5);
      field_check(addr, 32'h5A5A_5A5A);
      field_check(addr, 32'h0);
    end
    field_check(A_TIMEOUT, 32'(TIMEOUT_RESET));
    wr(A_CTRL, 32'h0);

    // write-one-to-clear and command registers
    wr(A_HSTATUS, 32'hFFFF_FFFF);
    rd_check(A_HSTATUS, "after a write of ones");
    wr(A_CMD, 32'hFFFF_FFFE);
    rd_expect(A_CMD, 32'h0, "after a write");
    rd_expect(A_SEQ_STATUS, 32'h0, "after CMD written without REBUILD");
    for (int p = 0; p < partitions; p++) begin
      wr(A_PART_STATUS + 16'(4 * p), 32'hFFFF_FFFF);
      check_part_status(p, "after a write of ones");
    end

    // template window: both words, bit masks, both shapes
    load_template(1);
    for (int n = 0; n < reads; n++) begin
      addr = tpl_addr(1, rand_range(0, 255), rand_range(0, 1));
      rd_check(addr, "template read-back");
    end
    wr(tpl_addr(0, 5, 0), 32'h1111_2222);
    wr(tpl_addr(0, 5, 1), 32'hFFFF_3333);
    rd_check(tpl_addr(0, 5, 1), "upper half of the harm_q word");
    wr(tpl_addr(0, 5, 0), 32'h4444_5555);
    rd_check(tpl_addr(0, 5, 1), "harm_q after a write of the other word");
    wr(tpl_addr(0, 5, 1), 32'h0000_6666);
    rd_check(tpl_addr(0, 5, 0), "harm_i and base after a write of harm_q");
    rd_check(tpl_addr(1, 5, 0), "shape 1 after writes of shape 0");
    rd_check(tpl_addr(1, 5, 1), "shape 1 after writes of shape 0");

    // coefficient window: every partition, setup and element field
    load_setup(2, 2);
    load_setup(3, 3);
    for (int n = 0; n < writes; n++) begin
      addr  = coef_addr(rand_range(4, 15), rand_range(0, 31));
      value = rand32();
      wr(addr, value);
      written.push_back(addr);
    end
    foreach (written[i])
      rd_check(written[i], "coefficient read-back");
    for (int p = 0; p < partitions; p++) begin
      wr(coef_addr(4, 8 * p + 2), 32'hCAFE_0000 + 32'(p));
      wr(coef_addr(4, 8 * p + 3), 32'hBEEF_0000 + 32'(p));
      wr(coef_addr(4, 8 * p + 2), 32'h1357_0000 + 32'(p));
      rd_check(coef_addr(4, 8 * p + 3), "odd element after a write of its even neighbour");
      rd_check(coef_addr(4, 8 * p + 2), "even element");
    end
    for (int e = 0; e < elements; e += 5)
      rd_check(coef_addr(2, e), "setup 2 after writes of other setups");

    // rebuilds with saturation corners
    wr(A_CTRL, ctrl_word(0, 0, 2, 1, 0, 7));
    rebuild_all();
    wr(A_CTRL, ctrl_word(1, 0, 2, 1, 0, 7));
    play_check();
    wr(A_CTRL, ctrl_word(0, 0, 3, 1, 0, 7));
    rebuild_all();
    wr(A_CTRL, ctrl_word(1, 0, 3, 1, 0, 7));
    play_check();

    // saturating loop from the case files, both lane strobes in one cycle
    lane[0] = params[P_S_LANE0];
    lane[1] = params[P_S_LANE1];
    for (int p = 0; p < partitions; p++) begin
      wr(coef_addr(6, 8 * p + lane[0]), params[P_S_COEF0]);
      wr(coef_addr(6, 8 * p + lane[1]), params[P_S_COEF1]);
    end
    program_loop(params[P_S_CAP_DELAY], params[P_S_PHASE], params[P_S_GAIN], TIMEOUT_RESET);
    wr(A_CTRL, ctrl_word(1, 1, 6, 1, lane[0], lane[1]));
    read_seq(status);
    if (status[1:0] != 2'b11 || status[19:16] != 4'd6 || status[20] != 1'b1)
      fail($sformatf("SEQ_STATUS when armed with setup 6 and shape 1 is 0x%08h", status));
    base = next_base(16);
    for (int p = 0; p < partitions; p++) begin
      strobe(8 * p + lane[0], base);
      strobe(8 * p + lane[1], base);
      var_slot[p] = adc_add(p, base, ADC_FILE, 0, 8 * p + lane[0], 8 * p + lane[1], SAT_FILE, 0, ADC_COUNT);
    end
    wait_edge(base + 40);
    wr(A_CTRL, ctrl_word(1, 0, 6, 1, lane[0], lane[1]));
    wait_loops(loops_q + 1, base + 2500, base);
    for (int p = 0; p < partitions; p++) begin
      find_alignment(p, var_slot[p], j0);
      if (j0 >= 0)
        for (int k = 0; k < lanes; k++)
          lane_update(p, k, 6, 8 * p + lane[k], 1, loop_sat[j0 * 5 + k], loop_sat[j0 * 5 + 2 + k],
                      loop_sat[j0 * 5 + 4] >> k);
      check_lane_registers(p, 6, 8 * p + lane[0], 8 * p + lane[1], $sformatf("saturation partition %0d j0 %0d", p, j0));
      if (p == 1 && j0 >= 0)
        check_capture(p, var_slot[p], j0);
    end
    read_seq(status);
    if (status[3:0] != 0 || status[15:8] != 8'd1)
      fail($sformatf("SEQ_STATUS after one loop is 0x%08h", status));
    play_check();
    for (int p = 0; p < partitions; p++)
      check_part_status(p, "at the end");
  endtask

  // ------------------------------------------------------------------
  // Test: errors
  // ------------------------------------------------------------------
  task automatic test_errors();
    logic [15:0] unmapped [$];
    logic [15:0] list [$];
    xfer_t       r;
    logic [31:0] status;

    power_up();
    reset_values("after power-up");
    wr(A_CTRL, 32'h0000_3050);
    wr(A_GAIN, 32'h1234_5678);
    wr(coef_addr(5, 9), 32'h0BAD_F00D);

    // decided on the hclk side, no wait state before the ERROR
    expect_error(1, A_ID, S_WORD, 1, "read-only ID");
    expect_error(1, A_CONFIG, S_WORD, 1, "read-only CONFIG");
    list = {16'h000C, 16'h0010, 16'h0080, 16'h00FC};
    foreach (list[i]) begin
      expect_error(0, list[i], S_WORD, 1, "unmapped");
      expect_error(1, list[i], S_WORD, 1, "unmapped");
    end
    list = {A_ID, A_HSTATUS, A_CTRL, A_GAIN, 16'h2124, 16'h1008, 16'h4000};
    foreach (list[i]) begin
      logic [15:0] a;
      a = list[i];
      expect_error(0, a, S_BYTE, 1, "byte size");
      expect_error(1, a, S_BYTE, 1, "byte size");
      expect_error(0, a, S_HALF, 1, "halfword size");
      expect_error(1, a, S_HALF, 1, "halfword size");
      expect_error(1, a, 3'b011, 1, "doubleword size");
    end
    list = {16'h0101, 16'h0102, 16'h0103, 16'h0002, 16'h211E, 16'h1001, 16'h4003};
    foreach (list[i]) begin
      expect_error(0, list[i], S_WORD, 1, "misaligned");
      expect_error(1, list[i], S_WORD, 1, "misaligned");
    end

    // decided on the core side, after wait states
    unmapped = {16'h0128, 16'h012C, 16'h01FC, 16'h0210, 16'h021C, 16'h0240, 16'h0300, 16'h0FFC,
                16'h2800, 16'h2FFC, 16'h3000, 16'h3FFC, 16'h5000, 16'h8000, 16'hFFFC};
    foreach (unmapped[i]) begin
      expect_error(0, unmapped[i], S_WORD, 0, "unmapped");
      expect_error(1, unmapped[i], S_WORD, 0, "unmapped");
    end
    list = {A_SEQ_STATUS, A_AMP, 16'h023C, 16'h4000, 16'h4FFC, 16'h4804};
    foreach (list[i]) begin
      expect_error(1, list[i], S_WORD, 0, "read-only");
    end

    // nothing changed by the failed transfers
    rd_check(A_CTRL, "after ERROR transfers");
    rd_check(A_GAIN, "after ERROR transfers");
    rd_check(coef_addr(5, 9), "after ERROR transfers");
    rd_expect(A_SEQ_STATUS, 32'h0, "after ERROR transfers");
    for (int p = 0; p < partitions; p++) begin
      rd_check(amp_addr(p, 0), "after ERROR transfers");
      rd_check(amp_addr(p, 1), "after ERROR transfers");
      check_part_status(p, "after ERROR transfers");
    end
    rd_check(A_HSTATUS, "after ERROR transfers");

    // IDLE and BUSY get a zero-wait OKAY and do nothing
    access(1, A_CTRL, 32'hFFFF_FFFF, r, S_WORD, T_IDLE);
    access(1, A_CTRL, 32'hFFFF_FFFF, r, S_WORD, T_BUSY);
    access(0, 16'h0010, '0, r, S_BYTE, T_IDLE);
    access(0, 16'h0010, '0, r, S_WORD, T_BUSY);
    rd_check(A_CTRL, "after IDLE and BUSY transfers");

    // not selected, and not ready on the bus: nothing is taken
    ahb_sync();
    hsel   = 1'b0;
    htrans = T_NONSEQ;
    haddr  = 16'h0010;
    hwrite = 1'b1;
    repeat (3) ahb_sync();
    hsel        = 1'b1;
    fabric_hold = 1'b1;
    repeat (4) ahb_sync();
    hsel        = 1'b0;
    htrans      = T_IDLE;
    hwrite      = 1'b0;
    fabric_hold = 1'b0;
    repeat (3) ahb_sync();
    rd_check(A_CTRL, "after unselected transfers");

    // pipelined transfers are served in order, and an ERROR in between harms none
    xq.delete();
    xq.push_back(xfer(1, A_CTRL, 32'h0001_2040));
    xq.push_back(xfer(0, A_CTRL));
    xq.push_back(xfer(1, A_GAIN, 32'h8765_4321));
    xq.push_back(xfer(0, A_GAIN));
    xq.push_back(xfer(0, A_ID));
    xq.push_back(xfer(1, coef_addr(7, 30), 32'h7777_1111));
    xq.push_back(xfer(0, coef_addr(7, 30)));
    xq.push_back(xfer(0, 16'h0300));
    xq.push_back(xfer(0, A_ID));
    xq.push_back(xfer(1, 16'h0010, 32'h1));
    xq.push_back(xfer(0, A_GAIN));
    xq.push_back(xfer(0, A_HSTATUS));
    run_engine(1, 1);
    if (xq[1].rdata != 32'h0001_2040 || xq[3].rdata != 32'h8765_4321 || xq[4].rdata != ID_VALUE
        || xq[6].rdata != 32'h7777_1111 || xq[8].rdata != ID_VALUE || xq[10].rdata != 32'h8765_4321
        || xq[11].rdata != 32'h0)
      fail($sformatf("pipelined reads returned %h %h %h %h %h %h %h", xq[1].rdata, xq[3].rdata, xq[4].rdata,
                     xq[6].rdata, xq[8].rdata, xq[10].rdata, xq[11].rdata));
    foreach (xq[i])
      if (xq[i].error != (i == 7 || i == 9) || !xq[i].done)
        fail($sformatf("pipelined transfer %0d to 0x%04h: done %0d error %0d", i, xq[i].addr, xq[i].done, xq[i].error));
    foreach (xq[i])
      if (xq[i].write && !xq[i].error)
        shadow_write(xq[i].addr, xq[i].wdata);
    read_seq(status);
    if (status[3:0] != 0)
      fail($sformatf("SEQ_STATUS after the error run is 0x%08h", status));
  endtask

  // ------------------------------------------------------------------
  // Common bring-up of the file-driven loops
  // ------------------------------------------------------------------
  task automatic variant_bring_up(bit adapt);
    power_up();
    load_template(0);
    load_setup(0, 0);
    variant_prepare(0, 0, 0, 0);
    rebuild_all();
    wr(A_CTRL, ctrl_word(1, adapt, 0, 0, var_lane[0], var_lane[1]));
  endtask

  // One variant firing on setup 0, shape 0 with every partition checked; the
  // partitions in skipped must have skipped both lanes, and those in open may
  // have either skipped or updated both.
  task automatic variant_loop(int variant, logic [3:0] skipped = 4'h0, string what = "",
                              logic [3:0] open = 4'h0);
    longint base;
    longint seen;
    base = next_base(16);
    variant_fire(base, variant);
    wait_loops(loops_q + 1, base + 2600, seen);
    for (int p = 0; p < partitions; p++)
      if (open[p])
        variant_check_open(p, variant, 0, 0, what);
      else
        variant_check(p, variant, 0, 0, skipped[p] ? 2'b00 : 2'b11, what);
  endtask

  // ------------------------------------------------------------------
  // Test: reset_core
  // ------------------------------------------------------------------
  task automatic held_core_reset_checks();
    logic [15:0] list [$];
    rd_expect(A_ID, ID_VALUE, "with the core in reset");
    rd_expect(A_CONFIG, 32'(mac_lanes), "with the core in reset");
    rd_expect(A_HSTATUS, {30'd0, abort_q, 1'b1}, "with the core in reset");
    list = {A_CTRL, A_CMD, A_SEQ_STATUS, A_TIMEOUT, A_PART_STATUS, 16'h0224, tpl_addr(0, 9, 0), coef_addr(0, 3),
            capture_addr(2, 5), 16'h0300, 16'h2800};
    foreach (list[i]) begin
      expect_error(0, list[i], S_WORD, 1, "core in reset");
      expect_error(1, list[i], S_WORD, 1, "core in reset");
    end
  endtask

  // Core reset in each cycle around the end of the lane 0 demodulation, about
  // 276 cycles after the last sample. After the release a capture read starts
  // nothing, and every element plays its kept waveform.
  task automatic reset_at_lane_end();
    longint      base;
    longint      last;
    longint      sample;
    logic [31:0] value;
    last = 0;
    for (int p = 0; p < partitions; p++) begin
      sample = ceil_cycles(first_fall_after(p, edge_ps(0)) + (var_j0[p] + 255) * 20000 - edge_ps(0));
      if (sample > last)
        last = sample;
    end
    for (longint offset = last + 270; offset < last + 282; offset++) begin
      wr(A_CTRL, ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1]));
      base = next_base(16);
      variant_fire(base, 0);
      core_reset_len = 100000;
      core_reset_at  = edge_ps(base + offset) + longint'(rand_range(0, 7499));
      wait (rst_core_n === 1'b0);
      wait_resets_done();
      for (int e = 0; e < elements; e++)
        if (e % 8 == var_lane[0] || e % 8 == var_lane[1])
          sram_known[e] = 1'b0;
      poll_core_ready();
      for (int p = 0; p < partitions; p++)
        rd(capture_addr(p, 0), value);
      wr(A_CTRL, ctrl_word(1, 0, 0, 0, var_lane[0], var_lane[1]));
      play_check();
      for (int p = 0; p < partitions; p++)
        check_part_status(p, $sformatf("core reset %0d cycles after the last sample", offset - last));
      program_loop(params[P_V_CAP_DELAY], params[P_V_PHASE], params[P_V_GAIN], TIMEOUT_RESET);
      variant_coefs(0);
    end
    wr(A_CTRL, ctrl_word(0, 0, 0, 0, var_lane[0], var_lane[1]));
    rebuild_all();
    wr(A_CTRL, ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1]));
  endtask

  task automatic test_reset_core();
    int          pause;
    xfer_t       r;
    longint      base;
    logic [31:0] earlier;
    logic [31:0] value;
    variant_bring_up(1);
    rd(A_CONFIG, value);
    mac_lanes = value[3:0];
    variant_loop(0, 4'h0, "before the core reset");
    variant_coefs(0);

    // reset during a capture with a core-side read in flight
    base = next_base(16);
    variant_fire(base, 1);
    wait_edge(base + 300);
    xq.delete();
    xq.push_back(xfer(0, A_GAIN));
    ahb_sync();
    core_reset_at   = now_ps() + 25000 + longint'(rand_range(2000, 20000));
    core_reset_len  = 100000;
    core_reset_hold = 1'b1;
    run_engine(0, 0);
    r = xq[0];
    if (!r.error)
      fail("core-side read in flight at the core reset ended with OKAY");
    else if (r.done_ps - core_reset_ps > 75000)
      fail($sformatf("core-side read in flight ended %0d ps after the core reset, not within 2 hclk cycles",
                     r.done_ps - core_reset_ps));
    abort_q = 1'b1;
    held_core_reset_checks();
    fire_now('1);

    // release at a random point and access in the first hclk cycle after it
    ahb_sync();
    pause = rand_range(0, 9);
    #(pause);
    core_reset_hold = 1'b0;
    wait (rst_core_n === 1'b1);
    earlier     = coef_q[12][17];
    fire_now('1);
    access_now(1, coef_addr(12, 17), 32'h600D_0001, r);
    if (!r.error)
      shadow_write(coef_addr(12, 17), 32'h600D_0001);
    else if (coef_known[12][17])
      coef_q[12][17] = earlier;
    poll_core_ready();
    if (r.error)
      rd(coef_addr(12, 17), value);
    else
      rd_check(coef_addr(12, 17), "written in the first cycle after the core reset");
    reset_values("after the core reset");
    wr(A_HSTATUS, 32'h2);
    rd_check(A_HSTATUS, "after clearing ABORT");
    for (int p = 0; p < partitions; p++) begin
      rd_check(coef_addr(0, 8 * p + var_lane[0]), "kept through the core reset");
      rd_check(coef_addr(0, 8 * p + var_lane[1]), "kept through the core reset");
    end
    rd_check(tpl_addr(0, 100, 0), "kept through the core reset");
    rd_check(tpl_addr(0, 100, 1), "kept through the core reset");

    // playback of the kept waveforms from the first cycle after RUN
    program_loop(params[P_V_CAP_DELAY], params[P_V_PHASE], params[P_V_GAIN], TIMEOUT_RESET);
    wr(A_CTRL, ctrl_word(1, 0, 0, 0, var_lane[0], var_lane[1]));
    fire_now('1);
    wait_cycles(300);

    // the next loop counts once and uses only its own capture
    wr(A_CTRL, ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1]));
    variant_loop(2, 4'h0, "first loop after the core reset");
    variant_coefs(0);
    reset_at_lane_end();

    // reset while idle, coefficient access and firing in the first cycle after it
    wait_edge(cyc + 100);
    wr(A_CTRL, ctrl_word(0, 0, 0, 0, var_lane[0], var_lane[1]));
    wait_cycles(400);
    ahb_sync();
    pause = rand_range(0, 20);
    #(pause);
    rst_core_n = 1'b0;
    #100;
    wait_cycles(0);
    ahb_sync();
    pause = rand_range(0, 9);
    #(pause);
    rst_core_n = 1'b1;
    earlier     = coef_q[8][30];
    fire_now('1);
    access_now(1, coef_addr(8, 30), 32'h4E4E_0808, r);
    if (!r.error)
      shadow_write(coef_addr(8, 30), 32'h4E4E_0808);
    poll_core_ready();
    if (r.error)
      rd(coef_addr(8, 30), value);
    else
      rd_check(coef_addr(8, 30), "written in the first cycle after the idle core reset");
    wr(coef_addr(8, 31), 32'h0102_0304);
    rd_check(coef_addr(8, 31), "after the idle core reset");
    reset_values("after the idle core reset");
    program_loop(params[P_V_CAP_DELAY], params[P_V_PHASE], params[P_V_GAIN], TIMEOUT_RESET);
    wr(A_CTRL, ctrl_word(1, 0, 0, 0, var_lane[0], var_lane[1]));
    fire_now('1);
    wait_cycles(300);
    wr(A_CTRL, ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1]));
    variant_loop(3, 4'h0, "first loop after the idle core reset");

    // reset in the middle of a rebuild of another setup
    wr(A_CTRL, ctrl_word(1, 0, 0, 0, var_lane[0], var_lane[1]));
    wait_cycles(1600);
    load_setup(1, 1);
    wr(A_CTRL, ctrl_word(0, 0, 1, 0, var_lane[0], var_lane[1]));
    wr(A_CMD, 32'h1);
    wait_cycles(600 + rand_range(0, 300));
    core_reset_at  = now_ps();
    core_reset_len = 100000;
    wait_resets_done();
    forget_waves();
    poll_core_ready();
    reset_values("after a core reset during a rebuild");
    wr(A_CTRL, ctrl_word(0, 0, 1, 0, var_lane[0], var_lane[1]));
    rebuild_all();
    wr(A_CTRL, ctrl_word(1, 0, 1, 0, var_lane[0], var_lane[1]));
    play_check();
    for (int p = 0; p < partitions; p++)
      check_part_status(p, "at the end");
  endtask

  // ------------------------------------------------------------------
  // Test: reset_mon
  // ------------------------------------------------------------------
  task automatic test_reset_mon();
    int          pause;
    longint      base;
    longint      seen;
    logic [31:0] value;
    int          j0;
    variant_bring_up(1);

    // reset of partition 2's monitor side during a capture
    base = next_base(16);
    variant_fire(base, 0);
    wait_edge(base + 200);
    mon_reset_at[2] = now_ps() + longint'(rand_range(0, 19999));
    wait_loops(loops_q + 1, base + 2600, seen);
    aborted_q[2] = 1'b1;
    for (int p = 0; p < partitions; p++)
      variant_check(p, 0, 0, 0, p == 2 ? 2'b00 : 2'b11, "monitor reset in capture");
    wr(A_PART_STATUS + 16'd8, 32'h0002_0000);
    variant_coefs(0);

    // the next capture of that partition is complete
    variant_loop(1, 4'h0, "after the monitor reset");
    variant_coefs(0);
    j0 = var_j0[1];

    // reset asserted after the arm and held over the next arm
    rst_mon_n[1] = 1'b0;
    for (int w = 0; w < 8; w += 3)
      rd_expect(capture_addr(1, w), {8'd0, driven[1][var_slot[1]][w / 128][j0 + 2 * w + 1],
                                     driven[1][var_slot[1]][w / 128][j0 + 2 * w]}, "stored while the monitor reset is held");
    base = next_base(16);
    variant_fire(base, 2);
    wait_loops(loops_q + 1, base + 2600, seen);
    // the flags of partition 1 stay: the next arm, right at the end of this loop,
    // sets capture_missed
    rd(A_PART_STATUS + 16'd4, value);
    if (value[17:16] == 0)
      fail("monitor reset held over the capture start left no capture_missed or capture_aborted");
    missed_q[1]  = value[16];
    aborted_q[1] = value[17];
    for (int p = 0; p < partitions; p++)
      variant_check(p, 2, 0, 0, p == 1 ? 2'b00 : 2'b11, "monitor reset held in partition 1");
    variant_coefs(0);
    wr(A_PART_STATUS + 16'd4, 32'h0002_0000);
    base = next_base(16);
    variant_fire(base, 3);
    wait_edge(base + 300);
    rst_mon_n[1] = 1'b1;
    wait_loops(loops_q + 1, base + 2600, seen);
    missed_q[1] = 1'b1;
    for (int p = 0; p < partitions; p++)
      variant_check(p, 3, 0, 0, p == 1 ? 2'b00 : 2'b11, "armed in the monitor reset");
    wr(A_PART_STATUS + 16'd4, 32'h0001_0000);
    variant_coefs(0);
    variant_loop(0, 4'h0, "first capture after the monitor reset");
    variant_coefs(0);

    // arm written in the first cycle after a monitor reset
    base = next_base(16);
    variant_fire(base, 1);
    wait_edge(base + 40);
    wr(A_CTRL, ctrl_word(1, 0, 0, 0, var_lane[0], var_lane[1]));
    wait_loops(loops_q + 1, base + 2600, seen);
    for (int p = 0; p < partitions; p++)
      variant_check(p, 1, 0, 0, 2'b11, "before the arm after a monitor reset");
    variant_coefs(0);
    read_seq(value);
    if (value[1:0] != 0)
      fail($sformatf("SEQ_STATUS with ADAPT cleared after the loop is 0x%08h", value));
    ahb_sync();
    rst_mon_n[3] = 1'b0;
    pause = 100 + rand_range(0, 10);
    #(pause);
    ahb_sync();
    rst_mon_n[3] = 1'b1;
    wr(A_CTRL, ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1]));
    base = next_base(16);
    variant_fire(base, 2);
    wait_loops(loops_q + 1, base + 2600, seen);
    for (int p = 0; p < partitions; p++)
      if (p == 3)
        variant_check_open(p, 2, 0, 0, "armed in the first cycle after a monitor reset");
      else
        variant_check(p, 2, 0, 0, 2'b11, "armed after a monitor reset of partition 3");
    variant_coefs(0);

    // reset pulsed while armed, before the firing: partition 0 either skips
    // with a flag set or captures
    wait_cycles(50);
    mon_reset_len[0] = 100000;
    mon_reset_at[0]  = now_ps();
    wait_resets_done();
    base = next_base(40);
    variant_fire(base, 1);
    wait_loops(loops_q + 1, base + 2600, seen);
    for (int p = 0; p < partitions; p++)
      if (p == 0)
        variant_check_open(p, 1, 0, 0, "monitor reset while armed");
      else
        variant_check(p, 1, 0, 0, 2'b11, "monitor reset of partition 0 while armed");
    variant_coefs(0);
    variant_loop(3, 4'h0, "last loop");
    variant_coefs(0);

    // monitor resets of every partition while RUN is 0 and the gates are closed
    base = next_base(16);
    variant_fire(base, 0);
    wait_edge(base + 40);
    wr(A_CTRL, ctrl_word(1, 0, 0, 0, var_lane[0], var_lane[1]));
    wait_loops(loops_q + 1, base + 2600, seen);
    for (int p = 0; p < partitions; p++)
      variant_check(p, 0, 0, 0, 2'b11, "before the idle monitor reset");
    variant_coefs(0);
    wr(A_CTRL, ctrl_word(0, 0, 0, 0, var_lane[0], var_lane[1]));
    wait_cycles(60);
    for (int p = 0; p < partitions; p++) begin
      mon_reset_len[p] = 100000 + 40000 * p;
      mon_reset_at[p]  = now_ps();
    end
    wait_resets_done();
    wait_cycles(200);

    // The releases wait behind the closed gates, and the arm waits for them.
    wr(A_CTRL, ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1]));
    variant_loop(1, 4'h0, "monitor reset released behind the closed gate");
    variant_coefs(0);
    variant_loop(2, 4'h0, "after the idle monitor reset");
    variant_coefs(0);

    // monitor resets released against the wake
    release_sweep();
    release_behind_gate(0, 1);
    release_behind_gate(2, 3);
    wr(A_CTRL, ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1]));
    wait_armed("after the monitor resets against the wake");

    wake_checks();
  endtask

  // ------------------------------------------------------------------
  // Test: reset_mon, arm wait after a wake
  // ------------------------------------------------------------------
  // One checked loop with ADAPT cleared during it, then RUN cleared, so the
  // gates are closed on return.
  task automatic loop_to_idle(int variant, string what, logic [3:0] open = 4'h0);
    longint base;
    longint seen;
    base = next_base(16);
    variant_fire(base, variant);
    wait_edge(base + 40);
    wr(A_CTRL, ctrl_word(1, 0, 0, 0, var_lane[0], var_lane[1]));
    wait_loops(loops_q + 1, base + 2600, seen);
    for (int p = 0; p < partitions; p++)
      if (open[p])
        variant_check_open(p, variant, 0, 0, what);
      else
        variant_check(p, variant, 0, 0, 2'b11, what);
    variant_coefs(0);
    wr(A_CTRL, ctrl_word(0, 0, 0, 0, var_lane[0], var_lane[1]));
    wait_cycles(200);
  endtask

  task automatic wait_armed(string what);
    logic [31:0] status;
    for (int n = 0; n < 8; n++) begin
      read_seq(status);
      if (!status[0] || status[15:8] != 8'(loops_q))
        fail($sformatf("SEQ_STATUS %s is 0x%08h, expected BUSY and %0d loops", what, status, loops_q));
      if (status[1])
        return;
    end
    fail($sformatf("loop not armed %s", what));
  endtask

  // A CTRL write and the SEQ_STATUS read pipelined behind it. In every phase
  // of hclk against clk_core the read lands a few cycles before a waking
  // write's arm, and one hclk cycle later would miss the wait.
  task automatic write_then_status(logic [31:0] ctrl, output logic [31:0] status);
    xq.delete();
    xq.push_back(xfer(1, A_CTRL, ctrl));
    xq.push_back(xfer(0, A_SEQ_STATUS));
    run_queue("CTRL write and SEQ_STATUS read");
    status = xq[1].rdata;
  endtask

  localparam int WAKE_STROBES    = 0;
  localparam int WAKE_HRESET     = 1;
  localparam int WAKE_CORE_RESET = 2;
  localparam int WAKE_ALONE      = 3;

  function automatic int wake_element();
    int held;
    held = 0;
    while (held == var_lane[0] || held == var_lane[1])
      held++;
    return held;
  endfunction

  // The CTRL write that sets RUN and ADAPT from idle. A non-lane element held
  // high across it starts its playback at the edge where RUN is set, and the
  // action follows as soon as that playback shows on wave_out, well inside
  // the arm wait: lane strobes in every partition, hresetn, rst_core_n or none.
  task automatic waking_write(int action, output longint run_edge, output longint action_edge);
    xfer_t r;
    int    held;
    int    first;
    held  = wake_element();
    first = -1;
    for (int n = 255; n >= 0; n--)
      if (sram_wave[held][n] != 0)
        first = n;
    if (!sram_known[held] || first < 0 || first > 2)
      fail($sformatf("testbench has no early nonzero sample of element %0d", held));
    ignore_element[held] = 1'b1;
    fire_hold[held]      = 1'b1;
    wait_cycles(4);
    run_edge    = NONE;
    action_edge = NONE;
    fork
      access(1, A_CTRL, ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1]), r);
      begin
        for (int n = 0; n < 200 && run_edge == NONE; n++) begin
          @(negedge clk_core);
          if (wave_out[16 * held +: 16] != 0)
            run_edge = cyc - 8 - first;
        end
        if (run_edge != NONE) begin
          run_q = 1'b1;
          if (action == WAKE_STROBES) begin
            action_edge = cyc + 2;
            for (int p = 0; p < partitions; p++) begin
              strobe(8 * p + var_lane[0], action_edge);
              strobe(8 * p + var_lane[1], action_edge);
              var_slot[p] = adc_add(p, action_edge, ADC_FILE, 2, 8 * p + var_lane[0], 8 * p + var_lane[1],
                                    VAR_FILE, 4 * ADC_COUNT, 5 * ADC_COUNT);
            end
          end
          else if (action != WAKE_ALONE) begin
            action_edge = cyc;
            if (action == WAKE_HRESET) begin
              hreset_len = 100000;
              hreset_at  = now_ps();
            end
            else begin
              core_reset_len = 100000;
              core_reset_at  = now_ps();
            end
          end
        end
      end
    join
    fire_hold[held] = 1'b0;
    if (run_edge == NONE) begin
      fail($sformatf("element %0d held high across the waking write did not play", held));
      ignore_element[held] = 1'b0;
      return;
    end
    if (action_edge == NONE)
      info($sformatf("RUN set at edge %0d", run_edge));
    else
      info($sformatf("RUN set at edge %0d, action at edge %0d", run_edge, action_edge));

    // The write has set RUN. hresetn drops its response, and rst_core_n ends
    // it with ERROR and sets HSTATUS.ABORT if the response was still due.
    if (action == WAKE_STROBES || action == WAKE_ALONE) begin
      if (r.error || !r.done)
        fail("CTRL write that wakes the sequencer failed");
      strobe_seen(held, run_edge);
    end
    else begin
      wait_resets_done();
      ahb_abort = 1'b0;
      if (action == WAKE_HRESET)
        abort_q = 1'b0;
      else if (r.error)
        abort_q = 1'b1;
    end
    if (action != WAKE_CORE_RESET) begin
      shadow_write(A_CTRL, ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1]));
      if (action == WAKE_HRESET)
        strobe_seen(held, run_edge);
    end
    ignore_element[held] = 1'b0;
  endtask

  task automatic wake_checks();
    logic [31:0] status;
    longint      base;
    longint      seen;
    longint      run_edge;
    longint      action_edge;

    // wake with nothing pending
    loop_to_idle(3, "before the wakes");
    write_then_status(ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1]), status);
    if (status[1:0] != 2'b01 || status[15:8] != 8'(loops_q))
      fail($sformatf("SEQ_STATUS in the arm wait is 0x%08h, expected BUSY without ARMED", status));
    wait_armed("after a wake with nothing pending");
    variant_loop(0, 4'h0, "first loop after a wake with nothing pending");
    variant_coefs(0);

    // Strobes in the arm wait play but start no capture. Partitions 1 to 3
    // play across the wake, so only the gate of partition 0 closes, and the
    // wait must still be counted from the wake.
    loop_to_idle(1, "before the strobes in the arm wait");
    wr(A_CTRL, ctrl_word(1, 0, 0, 0, var_lane[0], var_lane[1]));
    base = next_base(16);
    for (int e = 8; e < elements; e++)
      if (e % 8 != var_lane[0] && e % 8 != var_lane[1])
        strobe(e, base);
    wait_edge(base + 8);
    wr(A_CTRL, ctrl_word(0, 0, 0, 0, var_lane[0], var_lane[1]));
    wait_cycles(40);
    waking_write(WAKE_STROBES, run_edge, action_edge);
    if (run_edge > base + 200)
      fail("testbench woke the sequencer after partitions 1 to 3 stopped playing");
    if (action_edge - run_edge > 12)
      fail($sformatf("testbench lane strobes %0d cycles after RUN, not inside the arm wait", action_edge - run_edge));
    wait_armed("after strobes in the arm wait");
    wait_edge(action_edge + 270);
    variant_loop(3, 4'h0, "first firing after strobes in the arm wait");
    variant_coefs(0);

    // RUN set first, ADAPT later: the gates are open, so the arm takes one cycle
    loop_to_idle(2, "before RUN is set ahead of ADAPT");
    for (int p = 1; p < partitions; p += 2) begin
      mon_reset_len[p] = 100000;
      mon_reset_at[p]  = now_ps();
    end
    wait_resets_done();
    wait_cycles(100);
    wr(A_CTRL, ctrl_word(1, 0, 0, 0, var_lane[0], var_lane[1]));
    wait_cycles(100);
    write_then_status(ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1]), status);
    if (status[1:0] != 2'b11)
      fail($sformatf("SEQ_STATUS right after ADAPT was set with RUN already set is 0x%08h", status));
    variant_loop(0, 4'h0, "RUN set ahead of ADAPT");
    variant_coefs(0);

    // setup written in the arm wait applies from the next arm
    loop_to_idle(1, "before the setup change in the arm wait");
    variant_coefs(3);
    xq.delete();
    xq.push_back(xfer(1, A_CTRL, ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1])));
    xq.push_back(xfer(1, A_CTRL, ctrl_word(1, 1, 3, 0, var_lane[0], var_lane[1])));
    xq.push_back(xfer(0, A_SEQ_STATUS));
    run_queue("setup change in the arm wait");
    if (xq[2].rdata[0] != 1'b1 || xq[2].rdata[20:16] != 5'd0)
      fail($sformatf("SEQ_STATUS after a setup change in the arm wait is 0x%08h, expected setup 0 shape 0",
                     xq[2].rdata));
    wait_armed("after a setup change in the arm wait");
    variant_loop(2, 4'h0, "setup changed in the arm wait");
    read_seq(status);
    if (status[1:0] != 2'b11 || status[19:16] != 4'd3 || status[20] != 1'b0)
      fail($sformatf("SEQ_STATUS after the re-arm is 0x%08h, expected setup 3 armed", status));
    base = next_base(16);
    variant_fire(base, 1);
    wait_edge(base + 40);
    wr(A_CTRL, ctrl_word(1, 0, 3, 0, var_lane[0], var_lane[1]));
    wait_loops(loops_q + 1, base + 2600, seen);
    for (int p = 0; p < partitions; p++)
      variant_check(p, 1, 3, 0, 2'b11, "setup written in the arm wait");
    variant_coefs(0);
    wr(A_CTRL, ctrl_word(0, 0, 0, 0, var_lane[0], var_lane[1]));
    wait_cycles(200);

    // RUN cleared behind the waking write. The clear lands about 17 cycles
    // after RUN was set, so either the arm is cancelled or it is released.
    xq.delete();
    xq.push_back(xfer(1, A_CTRL, ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1])));
    xq.push_back(xfer(1, A_CTRL, ctrl_word(0, 1, 0, 0, var_lane[0], var_lane[1])));
    run_queue("RUN cleared in the arm wait");
    wait_cycles(1000);
    read_seq(status);
    if (status[3:0] != 0 || (status[15:8] != 8'(loops_q) && status[15:8] != 8'(loops_q + 1)))
      fail($sformatf("SEQ_STATUS after RUN was cleared in the arm wait is 0x%08h", status));
    if (status[15:8] == 8'(loops_q))
      info("RUN cleared in the arm wait: arm cancelled");
    else begin
      info("RUN cleared in the arm wait: the clear came after the arm, which was released");
      loops_q++;
      for (int p = 0; p < partitions; p++)
        missed_q[p] = 1'b1;
    end
    for (int p = 0; p < partitions; p++)
      check_lane_registers(p, 0, 8 * p + var_lane[0], 8 * p + var_lane[1], "after RUN was cleared in the arm wait");
    for (int p = 0; p < partitions; p++)
      wr(A_PART_STATUS + 16'(4 * p), 32'h0001_0000);

    // hresetn in the arm wait, with the waking write already performed
    waking_write(WAKE_HRESET, run_edge, action_edge);
    rd_check(A_HSTATUS, "after hresetn in the arm wait");
    rd_check(A_CTRL, "after hresetn in the arm wait");
    wait_armed("after hresetn in the arm wait");
    variant_loop(2, 4'h0, "first loop after hresetn in the arm wait");
    variant_coefs(0);

    // rst_core_n in the arm wait: nothing is armed or counted after it
    loop_to_idle(3, "before the core reset in the arm wait");
    waking_write(WAKE_CORE_RESET, run_edge, action_edge);
    poll_core_ready();
    reset_values("after a core reset in the arm wait");
    wr(A_HSTATUS, 32'h2);
    wait_cycles(400);
    rd_expect(A_SEQ_STATUS, 32'h0, "400 cycles after a core reset in the arm wait");
    program_loop(params[P_V_CAP_DELAY], params[P_V_PHASE], params[P_V_GAIN], TIMEOUT_RESET);
    variant_coefs(0);
    wr(A_CTRL, ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1]));
    wait_armed("after a core reset in the arm wait");
    variant_loop(1, 4'h0, "first loop after a core reset in the arm wait");
  endtask

  // ------------------------------------------------------------------
  // Test: reset_mon and hazards, monitor events against a wake
  // ------------------------------------------------------------------
  localparam int EVENT_CLOCK = 0;
  localparam int EVENT_RESET = 1;

  longint wake_latency = 17;

  // The partition enables are on from the cycle after RUN is set, and the
  // wait covers a restart as late as the gates opening. An event up to that
  // edge must be taken by the first loop, a later one by this loop or the next.
  localparam longint GATES_OPEN_PS = 7500;

  // A waking write with a clk_mon0 restart or an rst_mon0_n release placed
  // lead_ps from the edge where RUN is expected to be set, which takes the
  // latency of the previous call. offset_ps is the event's actual time
  // against the edge where RUN was set, negative before it.
  task automatic timed_wake(int kind, longint lead_ps, output longint offset_ps);
    longint start;
    longint shift;
    longint run_edge;
    longint action_edge;
    longint target_ps;
    longint event_ps;

    // The write starts 40k + 10j cycles from now. Every 40 cycles (300 ns)
    // clk_core, hclk and clk_mon0 return to the same phase, so the write takes
    // the same number of cycles each time. A restart can only come on a rising
    // edge of clk_mon0, and each step of j moves that grid by 5 ns against the
    // edge where RUN is set, which brings one within 5 ns before the target.
    start = (cyc + 41) / 40 * 40;
    for (shift = 0; shift < 40; shift += 10) begin
      target_ps = edge_ps(start + 24 + shift + wake_latency) + lead_ps;
      event_ps  = first_fall_after(0, target_ps - 30000) + 10000;
      if (kind != EVENT_CLOCK || target_ps - event_ps < 5000)
        break;
    end
    if (kind == EVENT_RESET)
      event_ps = target_ps;

    fork
      begin
        wait_edge(start + 24 + shift);
        waking_write(WAKE_ALONE, run_edge, action_edge);
      end

      // A stopped clk_mon0 runs again from the first falling edge of its grid
      // after mon_run is set, so its first rising edge is event_ps.
      begin
        if (event_ps - 15000 < now_ps())
          fail("testbench places the monitor event before the call");
        else if (kind == EVENT_CLOCK)
          #((event_ps - 15000 - now_ps()) / 1000.0);
        else
          #((event_ps - now_ps()) / 1000.0);
        if (kind == EVENT_CLOCK)
          mon_run[0] = 1'b1;
        else
          rst_mon_n[0] = 1'b1;
      end
    join
    offset_ps = 0;
    if (run_edge != NONE) begin
      wake_latency = run_edge - start - 24 - shift;
      offset_ps    = event_ps - edge_ps(run_edge);
    end
  endtask

  function automatic string event_text(int kind, longint offset_ps);
    string event_name;
    string side;
    event_name = "rst_mon0_n released";
    if (kind == EVENT_CLOCK)
      event_name = "clk_mon0 restarted";
    side = "after";
    if (offset_ps <= 0)
      side = "before";
    return $sformatf("%s %0.1f ns %s RUN was set", event_name, real'(offset_ps < 0 ? -offset_ps : offset_ps) / 1000.0,
                     side);
  endfunction

  task automatic release_sweep();
    longint leads [5] = '{-150000, -22500, -7500, -2000, 5000};
    longint offset_ps;
    string  what;
    loop_to_idle(0, "before the monitor reset releases against a wake");
    foreach (leads[i]) begin
      rst_mon_n[0] = 1'b0;
      wait_cycles(20);
      timed_wake(EVENT_RESET, leads[i], offset_ps);
      what = {"first loop after ", event_text(EVENT_RESET, offset_ps)};
      info(what);
      wait_armed(what);
      loop_to_idle(i % 4, what, offset_ps <= GATES_OPEN_PS ? 4'h0 : 4'h1);

      // A miss must not carry into the next point.
      wr(A_PART_STATUS, 32'h0003_0000);
    end
  endtask

  // Monitor reset of one partition behind its closed gate, while the other
  // partitions play across the release and the wake and keep their gates open
  task automatic release_behind_gate(int closed, int variant);
    longint base;
    longint run_edge;
    longint action_edge;
    string  what;
    what = $sformatf("first loop after a monitor reset behind the only closed gate, partition %0d", closed);
    wr(A_CTRL, ctrl_word(1, 0, 0, 0, var_lane[0], var_lane[1]));
    base = next_base(16);
    for (int e = 0; e < elements; e++)
      if (e / 8 != closed && e % 8 != var_lane[0] && e % 8 != var_lane[1] && e != wake_element())
        strobe(e, base);
    wait_edge(base + 8);
    wr(A_CTRL, ctrl_word(0, 0, 0, 0, var_lane[0], var_lane[1]));
    wait_cycles(10);
    mon_reset_len[closed] = 100000;
    mon_reset_at[closed]  = now_ps();
    wait_resets_done();
    wait_cycles(10);
    waking_write(WAKE_ALONE, run_edge, action_edge);
    if (run_edge > base + 200)
      fail("testbench woke the sequencer after the other partitions stopped playing");
    wait_armed(what);
    wait_edge(base + 270);
    loop_to_idle(variant, what);
  endtask

  // ------------------------------------------------------------------
  // Test: reset_ahb
  // ------------------------------------------------------------------
  // hresetn while the only transfer is in its data phase, k hclk cycles after
  // the address phase; returns at the drive point after the release.
  task automatic hreset_in_transfer(bit write, logic [15:0] addr, logic [31:0] data, int k, output bit finished);
    xfer_t r;
    xq.delete();
    xq.push_back(xfer(write, addr, data));
    ahb_sync();
    hreset_at  = now_ps() + 25000 * (k + 1) + longint'(rand_range(1000, 23000));
    hreset_len = 100000;
    run_engine(0, 0);
    r        = xq[0];
    finished = r.done && r.done_ps < hreset_ps;
    if (finished && r.error)
      fail($sformatf("transfer to 0x%04h completed with ERROR before hresetn", addr));
    wait (hreset_at == NONE);
    ahb_abort = 1'b0;
  endtask

  task automatic test_reset_ahb();
    xfer_t       r;
    bit          finished;
    logic [31:0] value;
    longint      base;
    longint      seen;
    variant_bring_up(1);
    wr(A_TISSUE, params[P_TISSUE]);
    wr(A_CAP_DELAY, params[P_V_CAP_DELAY]);

    // read in flight, then a read in the first cycle after the release
    for (int k = 0; k < 3; k++) begin
      hreset_in_transfer(0, coef_addr(0, 8 + var_lane[0]), '0, k, finished);
      access_now(0, A_GAIN, '0, r);
      if (r.error || r.rdata !== gain_q)
        fail($sformatf("read in the first cycle after hresetn: error %0d data 0x%08h, expected 0x%08h", r.error,
                       r.rdata, gain_q));
      rd_check(A_TISSUE, "second read after hresetn");
      rd_check(A_CAP_DELAY, "third read after hresetn");
      rd_check(coef_addr(0, 8 + var_lane[0]), "after hresetn");
      rd_check(A_HSTATUS, "after hresetn");
      rd_check(A_CTRL, "kept through hresetn");
    end

    // write in flight, then a write in the first cycle after the release
    for (int k = 0; k < 3; k++) begin
      logic [31:0] old;
      old = coef_q[5][20];
      hreset_in_transfer(1, coef_addr(5, 20), 32'hAB00_0000 + 32'(k), k, finished);
      rd(coef_addr(5, 20), value);
      if (finished && value !== 32'hAB00_0000 + 32'(k))
        fail("write completed before hresetn is lost");
      if (value !== 32'hAB00_0000 + 32'(k) && !(coef_known[5][20] && value === old) && coef_known[5][20])
        fail($sformatf("coefficient after a write cut by hresetn is 0x%08h", value));
      shadow_write(coef_addr(5, 20), value);
      hreset_in_transfer(0, A_ID, '0, 0, finished);
      access_now(1, coef_addr(5, 21), 32'hCD00_0000 + 32'(k), r);
      if (r.error)
        fail("write in the first cycle after hresetn got ERROR");
      else
        shadow_write(coef_addr(5, 21), 32'hCD00_0000 + 32'(k));
      rd_check(coef_addr(5, 21), "written in the first cycle after hresetn");
    end

    // hresetn during a loop leaves the loop and the core registers alone
    base = next_base(16);
    variant_fire(base, 1);
    wait_edge(base + 100);
    wr(A_CTRL, ctrl_word(1, 0, 0, 0, var_lane[0], var_lane[1]));
    wait_edge(base + 400);
    hreset_in_transfer(0, A_SEQ_STATUS, '0, 1, finished);
    wait_edge(base + 900);
    hreset_in_transfer(0, capture_addr(0, 3), '0, 2, finished);
    wait_loops(loops_q + 1, base + 2600, seen);
    for (int p = 0; p < partitions; p++)
      variant_check(p, 1, 0, 0, 2'b11, "hresetn during the loop");
    rd_check(A_CTRL, "kept through hresetn");
    rd_check(A_GAIN, "kept through hresetn");
    variant_coefs(0);

    // hresetn while a template read waits for a rebuild pass
    wr(A_CMD, 32'h1);
    wait_cycles(100);
    hreset_in_transfer(0, tpl_addr(0, 50, 0), '0, 3, finished);
    access_now(0, tpl_addr(0, 51, 1), '0, r);
    if (r.error || r.rdata !== {16'd0, tpl_q[0][51][47:32]})
      fail("template read in the first cycle after hresetn during a rebuild is wrong");
    wait_rebuild_end(4000, finished);
    apply_rebuild(0, 0);
    play_check();
    rd_check(A_HSTATUS, "at the end");
  endtask

  // ------------------------------------------------------------------
  // File-driven loops of any case file
  // ------------------------------------------------------------------
  localparam int SRC_VARIANT = 0;
  localparam int SRC_OFFSET  = 1;
  localparam int SRC_EQUAL   = 2;
  localparam int SRC_SWEEP   = 3;
  localparam int EQUAL_LANE  = 2;

  int equal_lane = EQUAL_LANE;

  // Late strobes of the second equal-lanes loop, in cycles after its lane
  // strobes. In the present RTL a strobe sampled 1,512 to 1,519 cycles after
  // them reaches the partition between the end of the pass 2 broadcast and the
  // start of the element's reload, and the partitions are spread over that
  // range. The value must follow any change of the loop pipeline.
  localparam int PASS_TWO_END    = 1515;
  localparam int EDGE_SPREAD [4] = '{0, -2, 2, -3};

  function automatic logic [31:0] case_word(int source, int index, int j0, int w);
    if (source == SRC_VARIANT)
      return loop_var[(index * ALIGN + j0) * 6 + w];
    if (source == SRC_OFFSET)
      return loop_offsets[(index * ALIGN + j0) * LOOP_WORDS + w];
    if (source == SRC_SWEEP)
      return loop_sweep[j0 * LOOP_WORDS + w];
    return loop_equal[j0 * LOOP_WORDS + w];
  endfunction

  // Alignment and shadows of partition p after a file-driven loop; the
  // registers are read later by check_lane_registers.
  task automatic case_update(int p, int source, int index, int setup, int shape, logic [1:0] updated);
    int j0;
    j0 = -1;
    if (updated != 0) begin
      find_alignment(p, var_slot[p], j0);
      var_j0[p] = j0;
    end
    if (j0 < 0)
      return;
    if (source == SRC_EQUAL) begin
      amp_q[p][0] = case_word(source, index, j0, 0);
      lane_update(p, 1, setup, 8 * p + equal_lane, shape, case_word(source, index, j0, 1),
                  case_word(source, index, j0, 3), case_word(source, index, j0, 4) >> 1);
      return;
    end
    for (int k = 0; k < lanes; k++)
      if (updated[k])
        lane_update(p, k, setup, 8 * p + var_lane[k], shape, case_word(source, index, j0, k),
                    case_word(source, index, j0, 2 + k), case_word(source, index, j0, 4) >> k);
  endtask

  // ------------------------------------------------------------------
  // Test: reset_min, bridge crossing
  // ------------------------------------------------------------------
  task automatic random_traffic(int count);
    logic [15:0] addr;
    for (int n = 0; n < count; n++) begin
      case (rand_range(0, 4))
        0: wr(A_GAIN, rand32());
        1: wr(coef_addr(rand_range(8, 15), rand_range(0, 31)), rand32());
        2: rd_check(A_GAIN, "random traffic");
        3: rd_check(A_HSTATUS, "random traffic");
        default: wr(A_TISSUE, rand32());
      endcase
    end
  endtask

  task automatic test_reset_min_bridge();
    xfer_t       r;
    int          span;
    int          kind;
    int          pause;
    bit          write;
    bit          hclk_reset;
    bit          core_reset;
    logic [15:0] target;
    logic [31:0] value;
    logic [31:0] old;
    logic [31:0] fresh;
    longint      assert_ps;
    power_up();
    reset_values("after all resets at their minimum length");
    load_setup(10, 0);
    random_traffic(12);

    // length of an undisturbed core-side read, in hclk cycles
    access(0, A_GAIN, '0, r);
    span = r.waits + 2;
    info($sformatf("core-side read takes %0d hclk cycles", span));

    for (int iteration = 0; iteration < 6 * (span + 2); iteration++) begin
      int k;
      kind       = iteration % 3;
      write      = (iteration / 3) % 2;
      k          = iteration / 6 - 1;
      hclk_reset = kind != 1;
      core_reset = kind != 0;
      pause = rand_range(0, 3);
      repeat (pause) ahb_sync();
      target = write ? coef_addr(10, rand_range(0, 31)) : A_GAIN;
      old    = write ? coef_q[10][8 * target[10:9] + target[4:2]] : gain_q;
      fresh  = rand32();
      xq.delete();
      xq.push_back(xfer(write, target, fresh));
      ahb_sync();
      // the address phase is taken at the next hclk edge, 22 ns from here
      assert_ps = now_ps() + 22000 + 25000 * k + longint'(rand_range(0, 24999));
      if (k < 0)
        assert_ps = now_ps() + longint'(rand_range(0, 21000));
      if (hclk_reset) begin
        hreset_len = 100000;
        hreset_at  = assert_ps;
      end
      if (core_reset) begin
        core_reset_len = 100000;
        core_reset_at  = assert_ps;
      end
      run_engine(0, 0);
      r = xq[0];

      // outcome of the transfer in flight; one whose last cycle began before
      // rst_core_n had its response on the bus already, and hresetn must come
      // after the bench sampled that response
      if (r.done && r.done_ps - (hclk_reset ? 12500 : 25000) < assert_ps) begin
        if (r.error)
          fail($sformatf("transfer to 0x%04h before the reset got ERROR", target));
        else if (write)
          shadow_write(target, fresh);
        else if (r.rdata !== old)
          fail($sformatf("read of GAIN before the reset returned 0x%08h, expected 0x%08h", r.rdata, old));
      end
      // one that the core side had acknowledged may still end with OKAY and
      // its data in the two hclk cycles after rst_core_n (interface 6.6)
      else if (!hclk_reset && r.done && !r.error && r.done_ps - 50000 < assert_ps) begin
        if (write)
          shadow_write(target, fresh);
        else if (r.rdata !== old)
          fail($sformatf("read of GAIN acknowledged before rst_core_n returned 0x%08h, expected 0x%08h",
                         r.rdata, old));
      end
      else if (!hclk_reset && r.done) begin
        if (k >= 0 && !r.error)
          fail($sformatf("core-side transfer in flight at rst_core_n (cycle %0d) ended with OKAY", k));
        if (k >= 0 && r.done_ps - core_reset_ps > 75000)
          fail($sformatf("core-side transfer ended %0d ps after rst_core_n, not within 2 hclk cycles",
                         r.done_ps - core_reset_ps));
        if (r.error && k >= 0)
          abort_q = 1'b1;
      end
      else if (!hclk_reset)
        fail("core-side transfer at rst_core_n did not complete");

      // first access after the release
      wait_resets_done();
      ahb_abort = 1'b0;
      if (hclk_reset) begin
        abort_q = 1'b0;
        access_now(0, A_ID, '0, r);
        if (r.error || r.rdata !== ID_VALUE || r.waits != 0)
          fail("read of ID in the first hclk cycle after hresetn failed");
      end
      access(0, A_CTRL, '0, r);
      if (!r.error && r.rdata !== ctrl_q)
        fail($sformatf("first CTRL read after the reset returned 0x%08h", r.rdata));
      if (r.error && !core_reset)
        fail("first CTRL read after hresetn got ERROR");
      poll_core_ready();
      rd(A_HSTATUS, value);
      if (value[1] !== abort_q && !(k < 0 && core_reset && !hclk_reset))
        fail($sformatf("HSTATUS after the reset is 0x%08h, ABORT expected %0d", value, abort_q));
      wr(A_HSTATUS, 32'h2);
      abort_q = 1'b0;
      if (write) begin
        rd(target, value);
        if (value !== old && value !== fresh)
          fail($sformatf("coefficient after a write cut by a reset is 0x%08h", value));
        shadow_write(target, value);
      end
      rd_check(A_GAIN, "after the reset");
      random_traffic(2);
    end

    // normal operation afterwards
    load_template(0);
    load_setup(0, 0);
    variant_prepare(0, 0, 0, 0);
    rebuild_all();
    wr(A_CTRL, ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1]));
    variant_loop(1, 4'h0, "after the bridge sweep");
    reset_in_capture_read();
    wr(A_CTRL, ctrl_word(1, 0, 0, 0, var_lane[0], var_lane[1]));
    play_check();
  endtask

  // Core reset in each clk_core cycle of a capture read. The capture SRAM keeps
  // the last loop, so the next read after the release returns its own word.
  function automatic logic [31:0] stored_word(int p, int word);
    return {8'd0, driven[p][var_slot[p]][word / 128][var_j0[p] + 2 * (word % 128) + 1],
            driven[p][var_slot[p]][word / 128][var_j0[p] + 2 * (word % 128)]};
  endfunction

  task automatic reset_in_capture_read();
    xfer_t       r;
    int          p;
    int          word;
    logic [31:0] value;
    for (int step = 0; step < 24; step++) begin
      p    = step % partitions;
      word = rand_range(0, 255);
      xq.delete();
      xq.push_back(xfer(0, capture_addr(p, word)));
      ahb_sync();
      core_reset_len = 100000;
      core_reset_at  = now_ps() + 23000 + longint'(step) * longint'(period_ns * 1000.0);
      run_engine(0, 0);
      r = xq[0];
      if (r.done && !r.error && r.rdata !== stored_word(p, word))
        fail($sformatf("capture read of partition %0d word %0d before a core reset returned 0x%08h, expected 0x%08h",
                       p, word, r.rdata, stored_word(p, word)));
      wait_resets_done();
      poll_core_ready();
      word = (word + 64) % 256;
      rd(capture_addr(p, word), value);
      if (value !== stored_word(p, word))
        fail($sformatf("first capture read of partition %0d after a core reset %0d cycles into a read returned 0x%08h, expected 0x%08h",
                       p, step, value, stored_word(p, word)));
      wr(A_HSTATUS, 32'h2);
    end
  endtask

  // ------------------------------------------------------------------
  // Test: reset_min, capture start and done crossings
  // ------------------------------------------------------------------
  task automatic rearm_variant();
    program_loop(params[P_V_CAP_DELAY], params[P_V_PHASE], params[P_V_GAIN], TIMEOUT_RESET);
    wr(A_CTRL, ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1]));
  endtask

  task automatic test_reset_min_capture(bit done_side);
    longint base;
    longint seen;
    longint first [4];
    int     offsets [$];
    int     variant;
    int     pause;
    variant_bring_up(1);
    variant_loop(3, 4'h0, "baseline");
    variant_coefs(0);

    // clk_core cycles from the capture-start strobe to sweep over
    if (!done_side)
      for (int k = params[P_V_CAP_DELAY] + 1; k < params[P_V_CAP_DELAY] + 21; k++)
        offsets.push_back(k);
    else begin
      int last;
      last = 0;
      for (int p = 0; p < partitions; p++) begin
        first[p] = first_fall_after(p, edge_ps(0)) + (var_j0[p] + 255) * 20000;
        if (ceil_cycles(first[p] - edge_ps(0)) > last)
          last = ceil_cycles(first[p] - edge_ps(0));
      end
      for (int k = last - 3; k < last + 17; k++)
        offsets.push_back(k);
    end
    info($sformatf("sweep over %0d cycles from cycle %0d", offsets.size(), offsets[0]));

    // monitor resets: partition p takes offset 4 i + p
    for (int i = 0; 4 * i < offsets.size(); i++) begin
      variant = i % 4;
      base    = next_base(16);
      variant_fire(base, variant);
      for (int p = 0; p < partitions; p++)
        if (4 * i + p < offsets.size()) begin
          mon_reset_len[p] = 100000;
          mon_reset_at[p]  = edge_ps(base + offsets[4 * i + p]) + longint'(rand_range(0, 7499));
        end
      wait_loops(loops_q + 1, base + 2600, seen);
      for (int p = 0; p < partitions; p++)
        variant_check_open(p, variant, 0, 0, $sformatf("monitor reset at cycle %0d", offsets[(4 * i + p) % offsets.size()]));
      variant_coefs(0);
    end
    variant_loop(0, 4'h0, "after the monitor resets");
    variant_coefs(0);

    // core reset alone, then all resets together, each followed by a checked loop
    for (int together = 0; together < 2; together++)
      foreach (offsets[i]) begin
        longint at;
        variant = (i + together) % 4;
        base    = next_base(16);
        variant_fire(base, variant);
        at = edge_ps(base + offsets[i]) + longint'(rand_range(0, 7499));
        core_reset_len = 100000;
        core_reset_at  = at;
        if (together) begin
          hreset_len = 100000;
          hreset_at  = at;
          for (int p = 0; p < partitions; p++) begin
            mon_reset_len[p] = 100000;
            mon_reset_at[p]  = at;
          end
        end
        wait (rst_core_n === 1'b0);
        wait_resets_done();
        ahb_abort = 1'b0;
        if (together)
          abort_q = 1'b0;
        poll_core_ready();
        rd_expect(A_SEQ_STATUS, 32'h0, $sformatf("after a core reset at cycle %0d", offsets[i]));
        wait_quiet();
        rearm_variant();
        variant_loop((variant + 1) % 4, 4'h0, $sformatf("loop after a core reset at cycle %0d", offsets[i]));
        variant_coefs(0);
      end
    play_check();
  endtask

  // ------------------------------------------------------------------
  // Test: hazards
  // ------------------------------------------------------------------
  // Partition 3 strobes lag cycles before the others, so its lane elements wait
  // for the passes with their updates written. Each lane element is strobed
  // once its updated coefficient reads back and plays zeros until its pass is
  // written.
  task automatic pending_strobes(int lane0, int lane1, longint lag);
    longint      base;
    longint      first;
    longint      seen;
    logic [3:0]  changed;
    logic [31:0] value;
    var_lane[0] = lane0;
    var_lane[1] = lane1;
    variant_coefs(0);
    wr(A_CTRL, ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1]));
    base = next_base(16);
    for (int p = 0; p < partitions; p++) begin
      first = p == 3 ? base : base + lag;
      strobe(8 * p + var_lane[0], first);
      strobe(8 * p + var_lane[1], first + params[P_V_LANE1_DELAY]);
      var_slot[p] = adc_add(p, first, ADC_FILE, 0, 8 * p + var_lane[0], 8 * p + var_lane[1], VAR_FILE, 0, ADC_COUNT);
    end
    wait_edge(base + 40);
    wr(A_CTRL, ctrl_word(1, 0, 0, 0, var_lane[0], var_lane[1]));
    for (int k = 0; k < lanes; k++) begin
      changed = '0;
      while (changed != 4'hF && cyc < base + 2400)
        for (int p = 0; p < partitions; p++)
          if (!changed[p]) begin
            rd(coef_addr(0, 8 * p + var_lane[k]), value);
            if (value !== coef_q[0][8 * p + var_lane[k]]) begin
              changed[p] = 1'b1;
              zero_next[8 * p + var_lane[k]] = 1'b1;
              for (int e = 8 * p; e < 8 * p + 8; e++)
                if (e % 8 == var_lane[k] || (k == 0 && e % 8 != var_lane[1]))
                  strobe(e, cyc + 20);
            end
          end
      if (changed != 4'hF)
        fail($sformatf("lane %0d coefficients of partitions %b not updated in time", k, ~changed));
    end
    wait_loops(loops_q + 1, base + 3200, seen);
    for (int p = 0; p < partitions; p++)
      variant_check(p, 0, 0, 0, 2'b11, $sformatf("strobes during a pending rebuild, lanes %0d %0d", lane0, lane1));
    wait_quiet();
    for (int p = 0; p < partitions; p++)
      wr(A_PART_STATUS + 16'(4 * p), 32'h0000_FF00);
    play_check();
    var_lane[0] = params[P_V_LANE0];
    var_lane[1] = params[P_V_LANE1];
    variant_coefs(0);
  endtask

  // first clk_core edge later than a time in ps
  function automatic longint edge_after(longint ps);
    longint k;
    k = ceil_cycles(ps);
    while (edge_ps(k - 1) > ps)
      k--;
    while (edge_ps(k) <= ps)
      k++;
    return k;
  endfunction

  // Elements 3 and 11 rise with RUN set and stay high for 600 cycles, across
  // a clear and a set of RUN. The set must start one more playback from an
  // edge within its CTRL write, with no overrun. Elements 4 and 12 strobe
  // while RUN is clear and must not play.
  task automatic held_across_run();
    int                 held [2];
    int                 pulsed [2];
    logic signed [15:0] recording [2][0:359];
    longint             first_m;
    longint             base;
    longint             low;
    longint             high;
    longint             start;
    int                 nonzero;
    bit                 hit;
    xfer_t              r;
    held   = '{3, 11};
    pulsed = '{4, 12};
    for (int i = 0; i < 2; i++) begin
      nonzero = 0;
      for (int n = 0; n < 256; n++)
        if (sram_wave[held[i]][n] != 0)
          nonzero++;
      if (!sram_known[held[i]] || nonzero == 0)
        fail($sformatf("testbench has no waveform to compare for element %0d", held[i]));
    end

    // rising edge with RUN set
    base = next_base(16);
    for (int i = 0; i < 2; i++)
      strobe(held[i], base);
    wait_edge(base);
    for (int i = 0; i < 2; i++)
      fire_hold[held[i]] = 1'b1;

    // RUN cleared after the playback, short strobes while it is clear
    wait_edge(base + 300);
    wr(A_CTRL, ctrl_word(0, 0, 0, 0, var_lane[0], var_lane[1]));
    for (int i = 0; i < 2; i++)
      strobe(pulsed[i], cyc + 8);
    wait_cycles(60);

    // RUN set with the strobes still high
    for (int i = 0; i < 2; i++)
      ignore_element[held[i]] = 1'b1;
    fork
      for (int n = 0; n < 360; n++) begin
        @(negedge clk_core);
        if (n == 0)
          first_m = cyc;
        for (int i = 0; i < 2; i++)
          recording[i][n] = wave_out[16 * held[i] +: 16];
      end
      begin
        wr(A_CTRL, ctrl_word(1, 0, 0, 0, var_lane[0], var_lane[1]));
        r = op_result;
      end
      begin
        wait_edge(base + 600);
        for (int i = 0; i < 2; i++)
          fire_hold[held[i]] = 1'b0;
      end
    join
    for (int i = 0; i < 2; i++)
      ignore_element[held[i]] = 1'b0;

    // one playback of the stored waveform, started within the write
    low  = edge_after(r.accept_ps);
    high = edge_after(r.done_ps);
    if (!r.done || high + 264 >= first_m + 360)
      fail("testbench recording ends before the playback after RUN was set");
    for (int i = 0; i < 2; i++) begin
      start   = NONE;
      nonzero = 0;
      for (longint t0 = first_m - 8; t0 + 264 < first_m + 360 && start == NONE; t0++) begin
        hit = 1'b1;
        for (int n = 0; n < 360 && hit; n++)
          hit = recording[i][n] == (first_m + n >= t0 + 8 && first_m + n < t0 + 264
                                    ? sram_wave[held[i]][first_m + n - t0 - 8] : 16'sd0);
        if (hit)
          start = t0;
      end
      for (int n = 0; n < 360; n++)
        if (recording[i][n] != 0)
          nonzero++;
      if (start == NONE)
        fail($sformatf("element %0d held high while RUN was cleared and set: no playback of its waveform after the set (%0d nonzero samples in edges %0d to %0d)",
                       held[i], nonzero, first_m, first_m + 359));
      else if (start < low || start > high)
        fail($sformatf("element %0d held high while RUN was cleared and set: playback from edge %0d, outside the CTRL write (edges %0d to %0d)",
                       held[i], start, low, high));
      else begin
        info($sformatf("element %0d held high played again from edge %0d, CTRL write at edges %0d to %0d", held[i],
                       start, low, high));
        strobe_seen(held[i], start);
      end
    end
    for (int p = 0; p < partitions; p++)
      check_part_status(p, "after strobes held while RUN was cleared and set");
  endtask

  task automatic test_hazards_strobes();
    longint      base;
    longint      seen;
    logic [31:0] status;
    logic [15:0] recording [0:399];
    int          start;
    bit          seen_rebuilding;
    variant_bring_up(0);
    load_template(1);
    load_setup(3, 3);
    variant_coefs(3);

    // strobes while playing: ignored below 256 cycles, a new playback from 256 on
    base = next_base(16);
    fire_all(base, '1, 0);
    strobe(5, base + 100);
    strobe(20, base + 255);
    strobe(14, base + 256);
    strobe(27, base + 300);
    wait_edge(base + 620);
    for (int p = 0; p < partitions; p++)
      check_part_status(p, "after strobes during playback");
    for (int p = 0; p < partitions; p++)
      wr(A_PART_STATUS + 16'(4 * p), 32'h0000_FF00);
    for (int p = 0; p < partitions; p++)
      check_part_status(p, "after clearing overrun");

    // a strobe held high when RUN rises starts a playback
    wr(A_CTRL, ctrl_word(0, 0, 0, 0, var_lane[0], var_lane[1]));
    fire_hold[7]      = 1'b1;
    ignore_element[7] = 1'b1;
    wait_cycles(10);
    fork
      begin
        wait_cycles(1);
        for (int n = 0; n < 400; n++) begin
          @(negedge clk_core);
          recording[n] = wave_out[16 * 7 +: 16];
        end
      end
      wr(A_CTRL, ctrl_word(1, 0, 0, 0, var_lane[0], var_lane[1]));
    join
    fire_hold[7]      = 1'b0;
    ignore_element[7] = 1'b0;
    start = -1;
    for (int first = 0; first < 144 && start < 0; first++) begin
      bit hit;
      hit = 1'b1;
      for (int n = 0; n < 400 && hit; n++)
        hit = recording[n] == (n >= first && n < first + 256 ? sram_wave[7][n - first] : 16'd0);
      if (hit)
        start = first;
    end
    if (start < 0)
      fail("strobe held high when RUN rose did not start exactly one playback of the waveform");

    // strobes held high while RUN is cleared and set again
    held_across_run();

    // strobes while a rebuild runs play zeros; a second request runs once more
    wr(A_CMD, 32'h1);
    do
      read_seq(status);
    while (!status[3]);
    for (int e = 0; e < elements; e++)
      zero_next[e] = 1'b1;
    fire_all(next_base(3), '1, 0);
    wr(A_CMD, 32'h1);
    read_seq(status);
    if (status[3:2] != 2'b11)
      fail($sformatf("SEQ_STATUS after a REBUILD during a rebuild is 0x%08h", status));
    wait_rebuild_end(7000, seen_rebuilding);
    apply_rebuild(0, 0);
    for (int p = 0; p < partitions; p++) begin
      check_part_status(p, "after strobes during a rebuild");
      wr(A_PART_STATUS + 16'(4 * p), 32'h0000_FF00);
    end
    play_check();

    // strobes while the rebuild of a lane element is pending in a loop, with
    // the variant lanes and again with elements 0 and 1, partition 3 first
    pending_strobes(params[P_V_LANE0], params[P_V_LANE1], 0);
    pending_strobes(0, 1, 100);

    // capture_missed: a second lane that never comes, with the flag cleared
    // during the capture, a late second lane, late lane strobes
    wr(A_CTRL, ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1]));
    base = next_base(16);
    for (int e = 0; e < elements; e++)
      if (e % 8 != var_lane[0] && e % 8 != var_lane[1])
        strobe(e, base);
    strobe(var_lane[0], base);
    strobe(8 + var_lane[0], base);
    strobe(8 + var_lane[1], base + 300);
    strobe(16 + var_lane[0], base);
    strobe(16 + var_lane[1], base + params[P_V_LANE1_DELAY]);
    strobe(24 + var_lane[0], base + 300);
    strobe(24 + var_lane[1], base + 300 + params[P_V_LANE1_DELAY]);
    for (int p = 0; p < partitions; p++)
      var_slot[p] = adc_add(p, p == 3 ? base + 300 : base, ADC_FILE, 1, 8 * p + var_lane[0], 8 * p + var_lane[1],
                            VAR_FILE, 2 * ADC_COUNT, 3 * ADC_COUNT);
    wait_edge(base + 40);
    wr(A_CTRL, ctrl_word(1, 0, 0, 0, var_lane[0], var_lane[1]));
    wait_edge(base + 330);
    wr(A_PART_STATUS, 32'h0001_0000);
    wait_loops(loops_q + 1, base + 2900, seen);
    missed_q[1] = 1'b1;
    missed_q[3] = 1'b1;
    for (int p = 0; p < partitions; p++)
      variant_check(p, 1, 0, 0, p == 3 ? 2'b00 : p == 2 ? 2'b11 : 2'b01, "capture_missed cases");
    for (int p = 0; p < partitions; p++)
      wr(A_PART_STATUS + 16'(4 * p), 32'h0001_0000);
    wait_quiet();
    variant_coefs(0);

    // a timeout shorter than the capture aborts every partition
    wr(A_TIMEOUT, 300);
    wr(A_CTRL, ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1]));
    base = next_base(16);
    variant_fire(base, 2);
    wait_edge(base + 40);
    wr(A_TIMEOUT, TIMEOUT_RESET);
    wait_loops(loops_q + 1, base + 2600, seen);
    for (int p = 0; p < partitions; p++) begin
      aborted_q[p] = 1'b1;
      variant_check(p, 2, 0, 0, 2'b00, "capture timeout");
      wr(A_PART_STATUS + 16'(4 * p), 32'h0002_0000);
    end
    variant_loop(3, 4'h0, "after the timeouts");
    variant_coefs(0);

    // RUN cleared while armed: the arm ends through the firing timeout
    wr(A_CTRL, ctrl_word(0, 1, 0, 0, var_lane[0], var_lane[1]));
    wait_loops(loops_q + 1, cyc + 2600, seen);
    for (int p = 0; p < partitions; p++) begin
      missed_q[p] = 1'b1;
      variant_check(p, 3, 0, 0, 2'b00, "RUN cleared while armed");
      wr(A_PART_STATUS + 16'(4 * p), 32'h0001_0000);
    end
    read_seq(status);
    if (status[3:0] != 0)
      fail($sformatf("SEQ_STATUS after the released arm is 0x%08h", status));

    // setup and shape written during a loop apply from the next arm
    wr(A_CTRL, ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1]));
    base = next_base(16);
    variant_fire(base, 0);
    wait_edge(base + 100);
    wr(A_CTRL, ctrl_word(1, 1, 3, 1, var_lane[0], var_lane[1]));
    read_seq(status);
    if (status[19:16] != 4'd0 || status[20] != 1'b0)
      fail($sformatf("SEQ_STATUS during the loop shows setup %0d shape %0d", status[19:16], status[20]));
    wait_loops(loops_q + 1, base + 2600, seen);
    for (int p = 0; p < partitions; p++) begin
      variant_check(p, 0, 0, 0, 2'b11, "setup changed during the loop");
      rd_check(coef_addr(3, 8 * p + var_lane[0]), "setup 3 during a loop of setup 0");
    end
    read_seq(status);
    if (status[1:0] != 2'b11 || status[19:16] != 4'd3 || status[20] != 1'b1)
      fail($sformatf("SEQ_STATUS after the re-arm is 0x%08h", status));

    // REBUILD requested during a loop waits for the loop end
    load_setup(1, 1);
    variant_coefs(1);
    base = next_base(16);
    variant_fire(base, 1);
    wait_edge(base + 100);
    wr(A_CTRL, ctrl_word(1, 0, 1, 0, var_lane[0], var_lane[1]));
    wr(A_CMD, 32'h1);
    forever begin
      read_seq(status);
      if (status[3] && status[15:8] == 8'(loops_q))
        fail("rebuild started before the loop was counted");
      if (status[15:8] == 8'(loops_q + 1))
        break;
      if (!status[2] && !status[3])
        fail($sformatf("REBUILD requested during a loop is not pending: SEQ_STATUS 0x%08h", status));
      if (cyc > base + 2600) begin
        fail("loop with a pending rebuild not counted");
        break;
      end
    end
    loops_q++;
    for (int p = 0; p < partitions; p++)
      variant_check(p, 1, 3, 1, 2'b11, "loop with a pending rebuild");
    wait_rebuild_end(4000, seen_rebuilding);
    apply_rebuild(1, 0);
    read_seq(status);
    if (status[19:16] != 4'd1 || status[20] != 1'b0)
      fail($sformatf("SEQ_STATUS after the pending rebuild is 0x%08h", status));
    play_check();
    for (int p = 0; p < partitions; p++)
      check_part_status(p, "at the end of the strobe hazards");
  endtask

  // clk_mon0 stops mid-capture, the capture times out, and the clock restarts
  // behind the closed gates lead_ps from the edge where RUN is set
  task automatic restart_against_wake(longint lead_ps, int variant);
    longint base;
    longint seen;
    longint stop_ps;
    longint offset_ps;
    string  what;

    // capture timed out
    base    = next_base(16);
    variant_fire(base, variant);
    stop_ps = first_fall_after(0, edge_ps(base)) + longint'((var_j0[0] < 0 ? 0 : var_j0[0]) + 100) * 20000 - 5000;
    wait_edge(base + 40);
    wr(A_CTRL, ctrl_word(1, 0, 0, 0, var_lane[0], var_lane[1]));
    if (stop_ps < now_ps())
      fail("testbench stops clk_mon0 too late for the capture");
    else
      #((stop_ps - now_ps()) / 1000.0);
    mon_run[0] = 1'b0;
    wait_loops(loops_q + 1, base + 2600, seen);
    aborted_q[0] = 1'b1;
    for (int p = 0; p < partitions; p++)
      variant_check(p, variant, 0, 0, p == 0 ? 2'b00 : 2'b11, "clk_mon0 stopped mid-capture");
    wr(A_PART_STATUS, 32'h0002_0000);
    variant_coefs(0);
    wr(A_CTRL, ctrl_word(0, 0, 0, 0, var_lane[0], var_lane[1]));
    wait_cycles(60);

    // restart and wake
    timed_wake(EVENT_CLOCK, lead_ps, offset_ps);
    what = {"first loop after ", event_text(EVENT_CLOCK, offset_ps)};
    info(what);
    wait_armed(what);
    variant_loop((variant + 1) % 4, 4'h0, what, offset_ps <= GATES_OPEN_PS ? 4'h0 : 4'h1);
    variant_coefs(0);

    // A miss must not carry into the next point.
    wr(A_PART_STATUS, 32'h0003_0000);
  endtask

  task automatic test_hazards_monitor();
    longint      base;
    longint      seen;
    longint      stop_ps;
    logic [31:0] value;
    int          worst_template;
    int          worst_coef;
    int          worst_capture;
    int          limit;
    xfer_t       r;
    bit          seen_rebuilding;
    longint      restart_leads [7] = '{-150000, -40000, -20000, -10000, -5000, -500, 5000};
    variant_bring_up(1);
    variant_loop(3, 4'h0, "baseline");
    variant_coefs(0);

    // clk_mon3 stops four samples before the end of its capture
    base    = next_base(16);
    variant_fire(base, 0);
    stop_ps = first_fall_after(3, edge_ps(base)) + (var_j0[3] + 251) * 20000 - 5000;
    wait_edge(base + 100);
    #((stop_ps - now_ps()) / 1000.0);
    mon_run[3] = 1'b0;
    wait_loops(loops_q + 1, base + 1990, seen);
    info($sformatf("loop with a stopped monitor clock counted %0d cycles after the strobe",
                   ceil_cycles(seen - edge_ps(base))));
    // the re-arm at the loop end already finds partition 3 aborting
    aborted_q[3] = 1'b1;
    missed_q[3]  = 1'b1;
    for (int p = 0; p < 3; p++)
      case_update(p, SRC_VARIANT, 0, 0, 0, 2'b11);

    // next firing at the shortest interval: partition 3 is still aborting
    variant_fire(base + 2000, 1);
    base += 2000;
    for (int p = 0; p < partitions; p++)
      check_lane_registers(p, 0, 8 * p + var_lane[0], 8 * p + var_lane[1], "monitor clock stopped");
    wr(A_PART_STATUS + 16'd12, 32'h0002_0000);
    variant_coefs(0, 4'h7);
    wait_edge(base + 300);
    mon_run[3] = 1'b1;
    wait_loops(loops_q + 1, base + 2600, seen);
    missed_q[3] = 1'b1;
    for (int p = 0; p < partitions; p++)
      variant_check(p, 1, 0, 0, p == 3 ? 2'b00 : 2'b11, "armed while aborting");
    wr(A_PART_STATUS + 16'd12, 32'h0001_0000);
    variant_coefs(0);

    // the late done is discarded, the next capture is fresh
    variant_loop(2, 4'h0, "after the monitor clock restarted");
    variant_coefs(0);

    // clk_mon2 stopped before the start toggle: the capture times out, and its
    // abort is acknowledged once the clock runs again
    mon_run[2] = 1'b0;
    base = next_base(16);
    variant_fire(base, 3);
    wait_edge(base + 40);
    wr(A_CTRL, ctrl_word(1, 0, 0, 0, var_lane[0], var_lane[1]));
    wait_loops(loops_q + 1, base + 2600, seen);
    aborted_q[2] = 1'b1;
    for (int p = 0; p < partitions; p++)
      variant_check(p, 3, 0, 0, p == 2 ? 2'b00 : 2'b11, "monitor clock stopped before the capture");
    wr(A_PART_STATUS + 16'd8, 32'h0002_0000);
    variant_coefs(0);
    mon_run[2] = 1'b1;
    wait_cycles(100);
    wr(A_CTRL, ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1]));
    variant_loop(1, 4'h0, "after the monitor clock ran again");
    variant_coefs(0);

    // clk_mon0 stopped, and restarted while RUN is 0
    mon_run[0] = 1'b0;
    base = next_base(16);
    variant_fire(base, 3);
    wait_edge(base + 40);
    wr(A_CTRL, ctrl_word(1, 0, 0, 0, var_lane[0], var_lane[1]));
    wait_loops(loops_q + 1, base + 2600, seen);
    aborted_q[0] = 1'b1;
    for (int p = 0; p < partitions; p++)
      variant_check(p, 3, 0, 0, p == 0 ? 2'b00 : 2'b11, "monitor clock 0 stopped before the capture");
    wr(A_PART_STATUS, 32'h0002_0000);
    variant_coefs(0);
    wr(A_CTRL, ctrl_word(0, 0, 0, 0, var_lane[0], var_lane[1]));
    wait_cycles(60);
    mon_run[0] = 1'b1;
    wait_cycles(100);

    // The acknowledge waits behind the closed gate, and the arm waits for it.
    wr(A_CTRL, ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1]));
    variant_loop(1, 4'h0, "acknowledge behind the closed gate of partition 0");
    variant_coefs(0);
    variant_loop(2, 4'h0, "after the acknowledge of partition 0");
    variant_coefs(0);

    // clk_mon0 restarts against the wake
    foreach (restart_leads[i])
      restart_against_wake(restart_leads[i], i % 4);

    // host waits for the template during a rebuild
    wr(A_CTRL, ctrl_word(1, 0, 0, 0, var_lane[0], var_lane[1]));
    base = next_base(16);
    variant_fire(base, 3);
    wait_loops(loops_q + 1, base + 2600, seen);
    for (int p = 0; p < partitions; p++)
      variant_check(p, 3, 0, 0, 2'b11, "before the host waits");
    variant_coefs(0);
    worst_template = 0;
    wr(A_CMD, 32'h1);
    forever begin
      int n;
      n = rand_range(0, 255);
      access(0, tpl_addr(0, n, n % 2), '0, r);
      if (r.error || r.rdata !== (n % 2 ? {16'd0, tpl_q[0][n][47:32]} : tpl_q[0][n][31:0]))
        fail("template read during a rebuild returned wrong data");
      if (r.waits > worst_template)
        worst_template = r.waits;
      read_seq(value);
      if (!value[3] && !value[2])
        break;
    end
    apply_rebuild(0, 0);
    // no wait, bridge crossings included, may exceed one pass of 272 cycles
    limit = int'($floor(272.0 * period_ns / 25.0));
    if (worst_template > limit)
      fail($sformatf("template read waited %0d hclk cycles during a rebuild, limit %0d", worst_template, limit));

    // host waits for the coefficient and capture SRAMs during a loop
    worst_coef    = 0;
    worst_capture = 0;
    wr(A_CTRL, ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1]));
    base = next_base(16);
    variant_fire(base, 0);
    wait_edge(base + 40);
    wr(A_CTRL, ctrl_word(1, 0, 0, 0, var_lane[0], var_lane[1]));
    wait_edge(base + 690);
    while (1) begin
      access(0, coef_addr(0, 8 * rand_range(0, 3) + rand_range(0, 7)), '0, r);
      if (r.waits > worst_coef)
        worst_coef = r.waits;
      access(0, capture_addr(rand_range(0, 3), rand_range(0, 255)), '0, r);
      if (r.waits > worst_capture)
        worst_capture = r.waits;
      read_seq(value);
      if (value[15:8] == 8'(loops_q + 1))
        break;
      if (cyc > base + 2600) begin
        fail("loop with host reads not counted");
        break;
      end
    end
    loops_q++;
    for (int p = 0; p < partitions; p++)
      variant_check(p, 0, 0, 0, 2'b11, "loop with host reads");
    variant_coefs(0);
    limit = 16 + int'($ceil(16.0 * period_ns / 25.0));
    if (worst_coef > limit)
      fail($sformatf("coefficient read waited %0d hclk cycles during a loop, limit %0d", worst_coef, limit));
    limit = 16 + int'($ceil((mac_lanes == 1 ? 264.0 : 136.0) * period_ns / 25.0));
    if (worst_capture > limit)
      fail($sformatf("capture read waited %0d hclk cycles during a loop, limit %0d", worst_capture, limit));
    $display("FIGURE host_wait_max_cycles %0d", int'($ceil(real'(worst_template) * 25.0 / period_ns)));
    info($sformatf("longest waits in hclk cycles: template %0d, coefficient %0d, capture %0d", worst_template,
                   worst_coef, worst_capture));

    // a host write against the update of its coefficient
    for (int i = 0; i < 4; i++) begin
      int j0;
      wr(A_CTRL, ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1]));
      base = next_base(16);
      variant_fire(base, i);
      sram_known[var_lane[0]] = 1'b0;
      wait_edge(base + 40);
      wr(A_CTRL, ctrl_word(1, 0, 0, 0, var_lane[0], var_lane[1]));
      wait_edge(base + 700 + 100 * i + (mac_lanes == 1 ? 100 * i : 0));
      wr(coef_addr(0, var_lane[0]), params[P_V_HOST_COEF]);
      wait_loops(loops_q + 1, base + 2600, seen);
      find_alignment(0, var_slot[0], j0);
      if (j0 >= 0) begin
        rd(coef_addr(0, var_lane[0]), value);
        if (value !== params[P_V_HOST_COEF] && value !== var_word(i, j0, 5))
          fail($sformatf("coefficient written against its update reads 0x%08h, expected 0x%08h or 0x%08h", value,
                         params[P_V_HOST_COEF], var_word(i, j0, 5)));
        coef_q[0][var_lane[0]] = value;
        amp_q[0][0] = var_word(i, j0, 0);
        conv_q[var_lane[0]] = var_word(i, j0, 4);
        lane_update(0, 1, 0, var_lane[1], 0, var_word(i, j0, 1), var_word(i, j0, 3), var_word(i, j0, 4) >> 1);
        sram_known[var_lane[0]] = 1'b0;
      end
      check_lane_registers(0, 0, var_lane[0], var_lane[1], "host write against an update");
      for (int p = 1; p < partitions; p++)
        variant_check(p, i, 0, 0, 2'b11, "host write against an update in partition 0");
      variant_coefs(0);
    end
    rebuild_all();
    play_check();
  endtask

  // ------------------------------------------------------------------
  // Test: hazards, equal lanes
  // ------------------------------------------------------------------
  localparam int SAME_LANE   = 4;
  localparam int RELOAD_LANE = 6;

  // One loop with LANE0 = LANE1 = SAME_LANE in every partition, then a firing
  // of that element, which must play the waveform of the twice-updated
  // coefficient with no overrun. A second strobe `second` cycles after the
  // first (none below 256) that still plays when lane 0 is updated holds
  // pass 1 until its playback ends, and pass 2 then follows pass 1 directly.
  task automatic same_lane_loop(int step, longint second, int lane = SAME_LANE);
    longint      base;
    longint      seen;
    longint      deadline;
    logic [31:0] status;
    logic [31:0] mask;
    string       what;
    what = $sformatf("equal lanes loop %0d", step);
    if (second >= 256)
      what = $sformatf("%s, second strobe at +%0d", what, second);

    xq.delete();
    for (int p = 0; p < partitions; p++)
      xq.push_back(xfer(1, coef_addr(0, 8 * p + lane), params[P_V_COEF0]));
    run_queue("equal lanes coefficients");
    wr(A_CTRL, ctrl_word(1, 1, 0, 0, lane, lane));
    wait_armed(what);

    base = next_base(16);
    mask = '0;
    for (int p = 0; p < partitions; p++) begin
      mask[8 * p + lane] = 1'b1;
      strobe(8 * p + lane, base);
      if (second >= 256)
        strobe(8 * p + lane, base + second);
      var_slot[p] = adc_add(p, base, ADC_FILE, 0, 8 * p + lane, 8 * p + lane, VAR_FILE, 0, ADC_COUNT);
    end
    wait_edge(base + 40);
    wr(A_CTRL, ctrl_word(1, 0, 0, 0, lane, lane));

    // A second strobe near the start of the pending window may play its
    // previous waveform or zeros with overrun.
    if (second >= 256) begin
      for (int p = 0; p < partitions; p++)
        record_strobe(8 * p + lane);
      wait_edge(base + second + 270);
      for (int p = 0; p < partitions; p++)
        check_recorded(8 * p + lane, $sformatf("%s, second strobe", what));
    end

    wait_loops(loops_q + 1, base + 2600, seen);
    deadline = cyc + 400;
    do
      read_seq(status);
    while (status[3:0] != 0 && cyc < deadline);
    if (status[3:0] != 0)
      fail($sformatf("%s: SEQ_STATUS after the loop is 0x%08h", what, status));
    for (int p = 0; p < partitions; p++) begin
      case_update(p, SRC_EQUAL, 0, 0, 0, 2'b11);
      check_lane_registers(p, 0, 8 * p + lane, 8 * p + lane, what);
      wr(A_PART_STATUS + 16'(4 * p), 32'h0001_FF00);
    end

    for (int p = 0; p < partitions; p++)
      record_strobe(8 * p + lane);
    play_check(mask);
    for (int p = 0; p < partitions; p++) begin
      check_played(8 * p + lane, $sformatf("%s, firing after it", what));
      check_part_status(p, $sformatf("%s, at the firing after it", what));
    end
    info($sformatf("%s: counted %0d cycles after the strobe", what, ceil_cycles(seen - edge_ps(base))));
  endtask

  task automatic test_hazards_equal_lanes();
    longint first;
    int     steps [$] = {0, 5, 10, 15, 20, 25, 30, 35, 40, 60, 130, 250};
    variant_bring_up(0);
    equal_lane = SAME_LANE;

    // Lane 0 is updated about 286 cycles after the last capture sample at
    // L = 1 and 158 at L = 2, and that sample comes at most CAP_DELAY + 6
    // cycles and 259.5 clk_mon periods after the strobe. The second strobes
    // start 20 cycles before the one whose playback ends at that update, and
    // steps of 5 cycles meet every slot of the 4-cycle frame.
    first = params[P_V_CAP_DELAY] + 6 + ceil_cycles(longint'(259.5 * 20000.0)) + (mac_lanes == 2 ? 158 : 286) - 263 - 20;
    same_lane_loop(0, 0);
    foreach (steps[i])
      same_lane_loop(i + 1, first + steps[i]);

    // a second strobe of element 6 between the end of the pass 2 broadcast
    // and the start of its reload, where only the pending flag holds it
    equal_lane = RELOAD_LANE;
    same_lane_loop(steps.size() + 1, PASS_TWO_END, RELOAD_LANE);
    equal_lane = SAME_LANE;

    // a loop of other lanes and a rebuild leave the element playing
    var_lane[0] = 0;
    var_lane[1] = 1;
    variant_coefs(0);
    wr(A_CTRL, ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1]));
    loop_to_idle(0, "after the equal lanes loops");
    wr(A_CTRL, ctrl_word(1, 0, 0, 0, var_lane[0], var_lane[1]));
    play_check();
    rebuild_all();
    play_check();
    for (int p = 0; p < partitions; p++)
      check_part_status(p, "after the equal lanes loops and a rebuild");
    var_lane[0] = params[P_V_LANE0];
    var_lane[1] = params[P_V_LANE1];
  endtask

  // ------------------------------------------------------------------
  // Test: hazards, strobes at a rebuild start
  // ------------------------------------------------------------------
  localparam int REBUILD_LEAD = 4;
  localparam int REBUILD_TAIL = 4;

  // Element 0 of every partition is strobed once per rebuild, one cycle
  // later each time, from REBUILD_LEAD cycles before the address phase of
  // the CMD write to REBUILD_TAIL cycles after its completion. Element 0
  // has the first pass, so a strobe accepted in the last cycles before that
  // pass begins starts its playback inside it. It must then play zeros with
  // overrun, never zeros alone.
  task automatic test_hazards_rebuild_start();
    longint      address_ps;
    longint      address_edge;
    longint      strobe_edge;
    longint      last;
    logic [31:0] status;
    logic [31:0] expected;
    int          nonzero;
    int          played [2];
    longint      first_zeros;
    bit          zeros;
    bit          any_zeros;
    bit          seen_rebuilding;
    string       what;
    xfer_t       r;
    variant_bring_up(0);
    for (int p = 0; p < partitions; p++) begin
      wr(A_PART_STATUS + 16'(4 * p), 32'h0000_FF00);
      nonzero = 0;
      for (int n = 0; n < 256; n++)
        if (sram_wave[8 * p][n] != 0)
          nonzero++;
      if (!sram_known[8 * p] || nonzero == 0)
        fail($sformatf("testbench has no waveform to compare for element %0d", 8 * p));
    end

    last        = REBUILD_LEAD + REBUILD_TAIL;
    played      = '{0, 0};
    first_zeros = NONE;
    for (longint offset = -REBUILD_LEAD; offset <= last; offset++) begin
      what = $sformatf("strobe %0d cycles from the CMD address phase", offset);

      // The write starts on an hclk edge that is a multiple of three, where
      // hclk and clk_core repeat their 75 ns pattern, so every step moves
      // the strobe by exactly one cycle against the write and the rebuild.
      ahb_sync();
      while ((now_ps() - HCLK_RISE_PS - 3000) / 25000 % 3 != 0)
        ahb_sync();
      address_ps   = now_ps() + 75000;
      address_edge = edge_after(address_ps);
      strobe_edge  = address_edge + offset;
      for (int p = 0; p < partitions; p++) begin
        record_strobe(8 * p);
        strobe(8 * p, strobe_edge);
      end
      ahb_sync();
      ahb_sync();
      wr(A_CMD, 32'h1);
      r = op_result;
      if (r.accept_ps != address_ps + 22000)
        fail($sformatf("%s: testbench CMD write accepted at %0d ps, not %0d ps", what, r.accept_ps,
                       address_ps + 22000));
      if (offset == -REBUILD_LEAD) begin
        last = edge_after(r.done_ps) - address_edge + REBUILD_TAIL;
        info($sformatf("rebuild start strobes: CMD write from edge %0d to edge %0d, offsets %0d to %0d",
                       address_edge, edge_after(r.done_ps), offset, last));
      end

      wait_rebuild_end(4000, seen_rebuilding);
      if (!seen_rebuilding)
        fail($sformatf("%s: SEQ_STATUS.REBUILDING never read as 1", what));
      wait_edge(strobe_edge + 270);

      // whole waveform, or zeros with overrun
      any_zeros = 1'b0;
      for (int p = 0; p < partitions; p++) begin
        zeros = recorded_count[8 * p] == 256;
        for (int n = 0; n < 256; n++)
          if (recorded[8 * p][n] !== 16'sd0)
            zeros = 1'b0;
        check_recorded(8 * p, what);
        rd(A_PART_STATUS + 16'(4 * p), status);
        expected = part_status_q(p);
        if (zeros && status[8] !== 1'b1)
          fail($sformatf("element %0d %s: zeros without overrun, PART_STATUS %0d reads 0x%08h", 8 * p, what, p,
                         status));
        else if (status !== expected)
          fail($sformatf("element %0d %s: PART_STATUS %0d reads 0x%08h, expected 0x%08h", 8 * p, what, p, status,
                         expected));
        any_zeros |= zeros;
      end
      played[any_zeros]++;
      if (any_zeros && first_zeros == NONE)
        first_zeros = offset;
      apply_rebuild(ctrl_q[7:4], ctrl_q[8]);
      for (int p = 0; p < partitions; p++)
        wr(A_PART_STATUS + 16'(4 * p), 32'h0000_FF00);
    end
    info($sformatf("rebuild start strobes: waveforms at %0d offsets, zeros at %0d from offset %0d", played[0],
                   played[1], first_zeros));

    play_check();
    for (int p = 0; p < partitions; p++)
      check_part_status(p, "after the rebuild start strobes");
  endtask

  // ------------------------------------------------------------------
  // Test: offsets
  // ------------------------------------------------------------------
  int lanes_j0 [4];

  function automatic logic [31:0] lanes_word(int p, int j0, int reference, int firing, int w);
    return loop_lanes[((((p * ALIGN + j0) * 3 + reference - j0 + 1) * int'(params[P_A_FIRINGS]) + firing)
                       * LOOP_WORDS) + w];
  endfunction

  // The coefficient after both updates of the equal-lanes case, for any alignment.
  function automatic bit equal_final(logic [31:0] value);
    bit final_match;
    final_match = 1'b0;
    for (int j0 = 0; j0 < alignments; j0++) begin
      if (value === loop_equal[j0 * LOOP_WORDS + 2])
        return 1'b0;
      if (value === loop_equal[j0 * LOOP_WORDS + 3])
        final_match = 1'b1;
    end
    return final_match;
  endfunction

  task automatic test_offsets();
    longint      base;
    longint      seen;
    longint      delay;
    int          count;
    int          first;
    logic [3:0]  seen_final;
    logic [31:0] value;
    int          lane_a [2];
    int          slot [4][8];
    int          reference;
    int          found;
    int          firings;
    variant_bring_up(1);

    // lane offsets from the case file, lane 1 first when negative, then each
    // lane 256 cycles after the other, which skips the late lane
    count = params[P_OFFSET_COUNT];
    first = -1;
    for (int n = count - 1; n >= 0; n--)
      if ($signed(params[P_OFFSET + n]) < 0)
        first = n;
    for (int n = 0; n < count + 2; n++) begin
      int late;
      late  = n < count ? 0 : n - count + 1;
      delay = late == 1 ? 256 : late == 2 ? -256 : longint'($signed(params[P_OFFSET + n]));
      base  = next_base(300);
      variant_fire(base, 0, 4'hF, delay);
      wait_loops(loops_q + 1, base + 3000, seen);
      for (int p = 0; p < partitions; p++) begin
        if (late != 0)
          missed_q[p] = 1'b1;
        case_update(p, SRC_OFFSET, late == 0 ? n : late == 1 ? 0 : first, 0, 0,
                    late == 0 ? 2'b11 : late == 1 ? 2'b01 : 2'b10);
        check_lane_registers(p, 0, 8 * p + var_lane[0], 8 * p + var_lane[1], $sformatf("lane 1 offset %0d", delay));
        if (late != 0)
          wr(A_PART_STATUS + 16'(4 * p), 32'h0001_0000);
      end
      wait_quiet();
      variant_coefs(0);
    end

    // The last sweep loop re-armed with the old lanes, and a CTRL write
    // never changes an armed loop, so that loop is released first.
    wr(A_CTRL, ctrl_word(0, 0, 0, 0, var_lane[0], var_lane[1]));
    wait_loops(loops_q + 1, cyc + 3000, seen);
    for (int p = 0; p < partitions; p++)
      wr(A_PART_STATUS + 16'(4 * p), 32'h0003_0000);

    // both lanes watch one element, which is updated twice
    xq.delete();
    for (int p = 0; p < partitions; p++)
      xq.push_back(xfer(1, coef_addr(0, 8 * p + EQUAL_LANE), params[P_V_COEF0]));
    run_queue("equal lanes coefficients");
    wr(A_CTRL, ctrl_word(1, 1, 0, 0, EQUAL_LANE, EQUAL_LANE));
    base = next_base(16);
    for (int p = 0; p < partitions; p++) begin
      strobe(8 * p + EQUAL_LANE, base);
      var_slot[p] = adc_add(p, base, ADC_FILE, 0, 8 * p + EQUAL_LANE, 8 * p + EQUAL_LANE, VAR_FILE, 0, ADC_COUNT);
    end
    wait_edge(base + 40);
    wr(A_CTRL, ctrl_word(1, 0, 0, 0, EQUAL_LANE, EQUAL_LANE));

    // From the lane 1 update until pass 2 is written the element plays zeros.
    // That update lands shortly before pass 1 ends, so a strobe 60 cycles
    // after the poll sees it falls inside pass 2.
    seen_final = '0;
    while (seen_final != 4'hF && cyc < base + 2400)
      for (int p = 0; p < partitions; p++)
        if (!seen_final[p]) begin
          rd(coef_addr(0, 8 * p + EQUAL_LANE), value);
          if (equal_final(value)) begin
            seen_final[p]                 = 1'b1;
            zero_next[8 * p + EQUAL_LANE] = 1'b1;
            strobe(8 * p + EQUAL_LANE, cyc + 60);
          end
        end
    if (seen_final != 4'hF)
      fail($sformatf("equal lanes: second update not seen in partitions %b", ~seen_final));
    wait_loops(loops_q + 1, base + 2600, seen);
    for (int p = 0; p < partitions; p++) begin
      case_update(p, SRC_EQUAL, 0, 0, 0, 2'b11);
      check_lane_registers(p, 0, 8 * p + EQUAL_LANE, 8 * p + EQUAL_LANE, "equal lanes");
    end
    wait_quiet();
    for (int p = 0; p < partitions; p++)
      wr(A_PART_STATUS + 16'(4 * p), 32'h0003_FF00);

    // Same loop again, with a second strobe where the broadcast of pass 2 ends
    // and before its reload lands. Only the pending flag keeps the buffer of
    // pass 1 from playing in front of the samples of pass 2 there.
    xq.delete();
    for (int p = 0; p < partitions; p++)
      xq.push_back(xfer(1, coef_addr(0, 8 * p + EQUAL_LANE), params[P_V_COEF0]));
    run_queue("equal lanes coefficients, second loop");
    wr(A_CTRL, ctrl_word(1, 1, 0, 0, EQUAL_LANE, EQUAL_LANE));
    base = next_base(16);
    for (int p = 0; p < partitions; p++) begin
      strobe(8 * p + EQUAL_LANE, base);
      strobe(8 * p + EQUAL_LANE, base + PASS_TWO_END + EDGE_SPREAD[p]);
      var_slot[p] = adc_add(p, base, ADC_FILE, 0, 8 * p + EQUAL_LANE, 8 * p + EQUAL_LANE, VAR_FILE, 0, ADC_COUNT);
    end
    wait_edge(base + 40);
    for (int p = 0; p < partitions; p++)
      record_strobe(8 * p + EQUAL_LANE);
    wr(A_CTRL, ctrl_word(1, 0, 0, 0, EQUAL_LANE, EQUAL_LANE));
    wait_loops(loops_q + 1, base + 2600, seen);
    for (int p = 0; p < partitions; p++)
      case_update(p, SRC_EQUAL, 0, 0, 0, 2'b11);
    wait_edge(base + PASS_TWO_END + 280);
    for (int p = 0; p < partitions; p++) begin
      check_recorded(8 * p + EQUAL_LANE, "strobed at the end of pass 2");
      check_lane_registers(p, 0, 8 * p + EQUAL_LANE, 8 * p + EQUAL_LANE, "equal lanes, second loop");
    end
    for (int p = 0; p < partitions; p++)
      wr(A_PART_STATUS + 16'(4 * p), 32'h0003_FF00);
    play_check();
    variant_coefs(0);
    rebuild_all();

    // the reference turns once over the capture, at the longest capture delay
    program_loop(params[P_SWEEP_DELAY], params[P_V_PHASE], params[P_V_GAIN], TIMEOUT_RESET);
    wr(A_STEP_MON, params[P_SWEEP_STEP]);
    wr(A_CTRL, ctrl_word(1, 1, 0, 0, var_lane[0], var_lane[1]));
    base        = next_base(16);
    sample_lead = params[P_SWEEP_DELAY];
    for (int p = 0; p < partitions; p++) begin
      strobe(8 * p + var_lane[0], base);
      strobe(8 * p + var_lane[1], base);
      var_slot[p] = adc_add(p, base + sample_lead, ADC_FILE, 1, 8 * p + var_lane[0], 8 * p + var_lane[1], VAR_FILE,
                            2 * ADC_COUNT, 3 * ADC_COUNT);
    end
    sample_lead = 0;
    wait_edge(base + 40);
    wr(A_CTRL, ctrl_word(1, 0, 0, 0, var_lane[0], var_lane[1]));
    wait_loops(loops_q + 1, base + 2900, seen);
    for (int p = 0; p < partitions; p++) begin
      case_update(p, SRC_SWEEP, 0, 0, 0, 2'b11);
      check_lane_registers(p, 0, 8 * p + var_lane[0], 8 * p + var_lane[1], "reference turning once");
    end
    wait_quiet();
    variant_coefs(0);

    // closed loop: lane 1 strobed 40 cycles after lane 0, calibrated, then converging
    lane_a[0] = params[P_A_LANE0];
    lane_a[1] = params[P_A_LANE1];
    firings   = params[P_A_FIRINGS];
    program_loop(params[P_A_CAP_DELAY], params[P_A_PHASE], 32'h0, TIMEOUT_RESET);
    wr(A_CTRL, ctrl_word(1, 1, params[P_A_SETUP], params[P_A_SHAPE], lane_a[0], lane_a[1]));
    base = next_base(16);
    for (int f = 0; f < firings; f++) begin
      longint fire_base;
      fire_base = base + 2000 * f + (f > 0 ? 2000 : 0);
      for (int p = 0; p < partitions; p++) begin
        strobe(8 * p + lane_a[0], fire_base);
        strobe(8 * p + lane_a[1], fire_base + params[P_A_LANE1_DELAY]);
        slot[p][f] = adc_add(p, fire_base, ADC_DRIVER, f, 8 * p + lane_a[0], 8 * p + lane_a[1], 0, 0, 0);
      end
    end
    for (int f = 0; f < firings; f++) begin
      longint fire_base;
      fire_base = base + 2000 * f + (f > 0 ? 2000 : 0);
      if (f == 0 || f == firings - 1) begin
        wait_edge(fire_base + 60);
        wr(A_CTRL, ctrl_word(1, 0, params[P_A_SETUP], params[P_A_SHAPE], lane_a[0], lane_a[1]));
      end
      wait_edge(fire_base + 650);
      wait_loops(loops_q + 1, fire_base + 1990, seen);
      for (int p = 0; p < partitions; p++) begin
        alignment_lane0(p, slot[p][f], found);
        if (f == 0)
          lanes_j0[p] = found;
        else if (found != lanes_j0[p])
          fail($sformatf("capture alignment of partition %0d moved from %0d to %0d", p, lanes_j0[p], found));
      end
      if (f == 0) begin
        reference = lanes_j0[0];
        for (int p = 0; p < partitions; p++)
          if (lanes_j0[p] < 0 || lanes_j0[p] - reference > 1 || reference - lanes_j0[p] > 1) begin
            fail($sformatf("capture alignments %0d %0d %0d %0d lie more than one sample apart", lanes_j0[0],
                           lanes_j0[1], lanes_j0[2], lanes_j0[3]));
            lanes_j0[p] = -1;
          end
      end
      for (int p = 0; p < partitions; p++)
        for (int k = 0; k < lanes; k++)
          if (lanes_j0[p] < 0 || reference < 0)
            sram_known[8 * p + lane_a[k]] = 1'b0;
          else
            lane_update(p, k, params[P_A_SETUP], 8 * p + lane_a[k], params[P_A_SHAPE],
                        lanes_word(p, lanes_j0[p], reference, f, k), lanes_word(p, lanes_j0[p], reference, f, 2 + k),
                        lanes_word(p, lanes_j0[p], reference, f, 4) >> k);
      if (f == 0) begin
        for (int p = 0; p < partitions; p++) begin
          alignment_lane1(p, slot[p][0], lanes_j0[p]);
          for (int k = 0; k < lanes; k++)
            for (int i = 0; i < ADC_COUNT; i++)
              if (driven[p][slot[p][0]][k][i] !== adc_lanes[(2 * p + k) * ADC_COUNT + i]) begin
                fail($sformatf("driver model of partition %0d lane %0d differs from the reference model at sample %0d",
                               p, k, i));
                break;
              end
        end
        if (reference >= 0)
          wr(A_PHASE_START, 32'(phase_lanes[reference]));
        wr(A_GAIN, params[P_A_GAIN]);
        wr(A_CTRL, ctrl_word(1, 1, params[P_A_SETUP], params[P_A_SHAPE], lane_a[0], lane_a[1]));
      end
      for (int p = 0; p < partitions; p++)
        check_lane_registers(p, params[P_A_SETUP], 8 * p + lane_a[0], 8 * p + lane_a[1],
                             $sformatf("closed loop firing %0d partition %0d", f, p));
    end
    for (int e = 0; e < elements; e++)
      if (e % 8 == lane_a[0] || e % 8 == lane_a[1])
        if (!conv_q[e])
          fail($sformatf("closed loop of element %0d did not converge", e));
    info($sformatf("closed loop alignments %0d %0d %0d %0d, reference %0d", lanes_j0[0], lanes_j0[1], lanes_j0[2],
                   lanes_j0[3], reference));
    play_check();
  endtask

endmodule
