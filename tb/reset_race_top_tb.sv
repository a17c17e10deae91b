// ------------------------------------------------------------------
// reset_race_top_tb.sv : AHB-side resets swept across the clock, top
// ------------------------------------------------------------------
`timescale 1ns / 1ps

module reset_race_top_tb;

  localparam real CORE_HALF_NS  = 3.75;
  localparam real HCLK_HALF_NS  = 12.5;
  localparam real HCLK_PHASE    = 2.2;
  localparam real MONITOR_HALF  = 10.0;
  localparam real AHB_DELAY     = 3.0;
  localparam real RESET_NS      = 150.0;
  localparam real SETTLE_NS     = 1000.0;
  localparam int  CORE_PS       = 7500;
  localparam int  HCLK_PS       = 25000;
  localparam int  ALIGN_EDGES   = 12;

  // The sweep of one receiving-clock period ends this far after the edge
  // that takes the cleared signal, to cover the clock tree latency.
  localparam int  MARGIN_PS     = 2000;

  // Interface specification 3.2, any transfer with clk_core running
  localparam int  WAIT_BOUND    = 100;

  localparam logic [15:0] HSTATUS     = 16'h0004;
  localparam logic [15:0] SEQ_STATUS  = 16'h0108;
  localparam logic [15:0] PART_STATUS = 16'h0200;
  localparam logic [15:0] TEMPLATE    = 16'h1000;

  localparam int  CASE_CORE_ACK      = 0;
  localparam int  CASE_PART_OPEN     = 1;
  localparam int  CASE_TEMPLATE_OPEN = 2;

  // ------------------------------------------------------------------
  // Clocks and ports
  // ------------------------------------------------------------------
  logic clk_core = 1'b0;
  logic hclk     = 1'b0;
  logic [3:0] clk_mon = '0;

  always #(CORE_HALF_NS) clk_core = ~clk_core;

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_HALF_NS) hclk = ~hclk;
  end

  for (genvar p = 0; p < 4; p++) begin : g_monitor
    initial begin
      #(0.6 + 5.0 * p);
      forever #(MONITOR_HALF) clk_mon[p] = ~clk_mon[p];
    end
  end

  logic         rst_core_n = 1'b0;
  logic         hresetn    = 1'b0;
  logic [3:0]   rst_mon_n  = '0;
  logic         hsel       = 1'b0;
  logic [15:0]  haddr      = '0;
  logic [1:0]   htrans     = 2'b00;
  logic         hwrite     = 1'b0;
  logic [2:0]   hsize      = 3'b010;
  logic [31:0]  hwdata     = '0;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;
  wire  [511:0] wave_out;
  wire  [9:0]   scan_out;

  hpd_top u_dut (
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
    .mon0_data  (24'h0),
    .mon1_data  (24'h0),
    .mon2_data  (24'h0),
    .mon3_data  (24'h0),
    .fire       (32'h0),
    .wave_out   (wave_out),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hreadyout),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (10'h0),
    .scan_out   (scan_out)
  );

  // Edges since the last alignment, and the edges at which a partition or
  // template access first shows at the partition pins or at the SRAM
  longint hclk_total = 0;
  longint hclk_edges = 0;
  longint core_edges = 0;
  longint part_seen  = -1;
  longint tpl_seen   = -1;

  always @(posedge hclk) begin
    hclk_total <= hclk_total + 1;
    hclk_edges <= hclk_edges + 1;
  end

  always @(posedge clk_core) begin
    core_edges <= core_edges + 1;
    if (part_seen < 0 && u_dut.u_part0.cfg_req === 1'b1) part_seen <= core_edges + 1;
    if (tpl_seen < 0 && `TEMPLATE0_ENABLE === 1'b1) tpl_seen <= core_edges + 1;
  end

  // ------------------------------------------------------------------
  // AHB master
  // ------------------------------------------------------------------
  string problem;

  task automatic note(string text);
    if (problem == "") problem = text;
  endtask

  task automatic hclk_cycle();
    @(posedge hclk);
    #(AHB_DELAY);
  endtask

  // One read with its wait states counted. A transfer cut by hresetn
  // ends with dropped set.
  task automatic ahb_read(logic [15:0] address, output logic [31:0] data, output logic error,
                          output int waits, output bit done, output bit dropped);
    data    = 'x;
    error   = 1'b0;
    waits   = 0;
    done    = 1'b0;
    dropped = 1'b0;
    hsel    = 1'b1;
    haddr   = address;
    htrans  = 2'b10;
    hwrite  = 1'b0;
    hsize   = 3'b010;

    // Address phase, taken at the first edge with hready high
    forever begin
      @(posedge hclk);
      if (hresetn !== 1'b1) begin
        dropped = 1'b1;
        break;
      end
      if (hreadyout === 1'b1) break;
      if (++waits > WAIT_BOUND) break;
    end
    #(AHB_DELAY);
    hsel   = 1'b0;
    htrans = 2'b00;
    if (dropped || waits > WAIT_BOUND) return;

    // Data phase
    forever begin
      @(posedge hclk);
      if (hresetn !== 1'b1) begin
        dropped = 1'b1;
        break;
      end
      if (hreadyout === 1'b1) begin
        data  = hrdata;
        error = hresp;
        done  = 1'b1;
        break;
      end
      if (++waits > WAIT_BOUND) break;
    end
    #(AHB_DELAY);
  endtask

  task automatic checked_read(string name, logic [15:0] address, bit want_okay,
                              output logic [31:0] data);
    logic error;
    int   waits;
    bit   done;
    bit   dropped;
    ahb_read(address, data, error, waits, done, dropped);
    if (!done)
      note($sformatf("hang: %s read not completed within %0d hclk cycles", name, WAIT_BOUND));
    else if (want_okay && error !== 1'b0)
      note($sformatf("%s read got ERROR", name));
  endtask

  // ------------------------------------------------------------------
  // Reset and alignment
  // ------------------------------------------------------------------
  // Every trial starts from both resets and at the same phase of all
  // clocks (12 hclk periods, 300 ns), so that only the offset differs
  // between trials.
  task automatic fresh_start();
    #(AHB_DELAY);
    rst_core_n = 1'b0;
    hresetn    = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    hclk_cycle();
    hresetn = 1'b1;
    rst_mon_n = '1;
    #(SETTLE_NS);
    wait_core_ready();
    @(posedge hclk);
    while (hclk_total % ALIGN_EDGES != 0) @(posedge hclk);
    #(AHB_DELAY);
    hclk_edges = 0;
    core_edges = 0;
    part_seen  = -1;
    tpl_seen   = -1;
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    logic        error;
    int          waits;
    bit          done;
    bit          dropped;
    for (int poll = 0; poll < 20; poll++) begin
      ahb_read(HSTATUS, status, error, waits, done, dropped);
      if (!done) begin
        note($sformatf("hang: HSTATUS read not completed within %0d hclk cycles", WAIT_BOUND));
        return;
      end
      if (error !== 1'b0 || waits != 0) begin
        note($sformatf("HSTATUS read got %s after %0d wait cycles", error === 1'b0 ? "OKAY" : "ERROR", waits));
        return;
      end
      if (status[0] === 1'b0) return;
    end
    note("HSTATUS.CORE_RESET still 1 after 20 reads");
  endtask

  // Transfers after the reset: a core-side register, partition 0 and the
  // template, each within the bound. The first address phase waits for
  // the next hclk edge, because the reset ends at any phase of hclk.
  task automatic later_transfers();
    logic [31:0] data;
    hclk_cycle();
    wait_core_ready();
    checked_read("SEQ_STATUS", SEQ_STATUS, 1'b1, data);
    checked_read("PART_STATUS 0", PART_STATUS, 1'b1, data);
    checked_read("TEMPLATE", TEMPLATE, 1'b1, data);
    checked_read("PART_STATUS 0 again", PART_STATUS, 1'b1, data);
    checked_read("SEQ_STATUS again", SEQ_STATUS, 1'b1, data);
  endtask

  // Both return 10 ps after the edge, once its count has been taken
  task automatic wait_hclk_edge(longint index);
    while (hclk_edges < index) begin
      @(posedge hclk);
      #0.01;
    end
  endtask

  task automatic wait_core_edge(longint index);
    while (core_edges < index) begin
      @(posedge clk_core);
      #0.01;
    end
  endtask

  // ------------------------------------------------------------------
  // References: when the cleared signal is taken in each case
  // ------------------------------------------------------------------
  longint ack_edge;
  longint part_edge;
  longint tpl_edge;

  task automatic measure();
    logic [31:0] data;

    // The acknowledge of a core-side read is taken by the hclk edge
    // before the one that ends the transfer
    fresh_start();
    checked_read("SEQ_STATUS", SEQ_STATUS, 1'b1, data);
    ack_edge = hclk_edges - 1;

    // The request of a partition or template access is taken two edges
    // before its command is seen at the partition or the SRAM
    fresh_start();
    checked_read("PART_STATUS 0", PART_STATUS, 1'b1, data);
    part_edge = part_seen - 2;

    fresh_start();
    checked_read("TEMPLATE", TEMPLATE, 1'b1, data);
    tpl_edge = tpl_seen - 2;

    $display("REFERENCE edges core_ack %0d part_open %0d template_open %0d", ack_edge, part_edge, tpl_edge);
    if (problem != "" || ack_edge < 2 || part_edge < 2 || tpl_edge < 2) begin
      $display("RESULT FAIL 0 trials, 0 failed, step 0 ps");
      $display("REFERENCE failed: %s", problem);
      $finish;
    end
  endtask

  // ------------------------------------------------------------------
  // Trials
  // ------------------------------------------------------------------
  function automatic string case_name(int kind);
    case (kind)
      CASE_CORE_ACK:      return "core_ack";
      CASE_PART_OPEN:     return "part_open";
      default:            return "template_open";
    endcase
  endfunction

  function automatic int case_period(int kind);
    return kind == CASE_CORE_ACK ? HCLK_PS : CORE_PS;
  endfunction

  // rst_core_n while the acknowledge of a core-side read is on its way
  // to the AHB slave
  task automatic core_ack_trial(int offset_ps);
    logic [31:0] data;
    logic        error;
    int          waits;
    bit          done;
    bit          dropped;
    fork
      ahb_read(SEQ_STATUS, data, error, waits, done, dropped);
      begin
        wait_hclk_edge(ack_edge - 1);
        #((MARGIN_PS + offset_ps - 10) / 1000.0);
        rst_core_n = 1'b0;
        #(RESET_NS);
        rst_core_n = 1'b1;
      end
    join
    if (!done) note($sformatf("hang: read in flight at rst_core_n not completed within %0d hclk cycles", WAIT_BOUND));
    later_transfers();
  endtask

  // hresetn while the sequencer holds a partition or template access open
  task automatic open_trial(int kind, int offset_ps);
    logic [31:0] data;
    logic        error;
    int          waits;
    bit          done;
    bit          dropped;
    fork
      ahb_read(kind == CASE_PART_OPEN ? PART_STATUS : TEMPLATE, data, error, waits, done, dropped);
      begin
        wait_core_edge((kind == CASE_PART_OPEN ? part_edge : tpl_edge) - 1);
        #((MARGIN_PS + offset_ps - 10) / 1000.0);
        hresetn = 1'b0;
        #(RESET_NS);
        hclk_cycle();
        hresetn = 1'b1;
      end
    join
    hclk_cycle();
    later_transfers();
  endtask

  task automatic trial(int kind, int offset_ps, output bit passed);
    problem = "";
    fresh_start();
    if (kind == CASE_CORE_ACK) core_ack_trial(offset_ps);
    else open_trial(kind, offset_ps);
    passed = (problem == "");
    // The offset is given from the edge that takes the cleared signal
    $display("TRIAL %s %0d %s%s%s", case_name(kind), offset_ps + MARGIN_PS - case_period(kind),
             passed ? "PASS" : "FAIL",
             passed ? "" : " : ", problem);
    $fflush();
  endtask

  // ------------------------------------------------------------------
  // Sweep
  // ------------------------------------------------------------------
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

    if (!$value$plusargs("step_ps=%d", step_ps)) step_ps = 100;
    if (!$value$plusargs("first=%d", first)) first = 0;
    if (!$value$plusargs("stride=%d", stride)) stride = 1;
    if (!$value$plusargs("cases=%s", cases)) cases = "";
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, u_dut);
      $display("SDF %s", sdf_file);
    end else begin
      $display("SDF none");
    end

    problem = "";
    measure();

    trials   = 0;
    failures = 0;
    for (int kind = CASE_CORE_ACK; kind <= CASE_TEMPLATE_OPEN; kind++) begin
      if (!selected(cases, case_name(kind))) continue;
      for (int index = first; index * step_ps < case_period(kind); index += stride) begin
        trial(kind, index * step_ps, passed);
        trials++;
        if (!passed) failures++;
      end
    end

    $display("RESULT %s %0d trials, %0d failed, step %0d ps", failures == 0 && trials > 0 ? "PASS" : "FAIL",
             trials, failures, step_ps);
    $finish;
  end

endmodule
