// ------------------------------------------------------------------
// playback_pass_twin_tb.sv : playback under rebuild passes against a changed copy
// ------------------------------------------------------------------
module playback_pass_twin_tb;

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
  logic [7:0]  fire = '0;
  logic [7:0]  pending = '0;
  logic [7:0]  rebuilding = '0;
  logic        rebuild_all = 1'b0;
  logic        rebuild_busy = 1'b0;
  logic [1:0]  write_valid = '0;
  logic [5:0]  write_word = '0;
  logic        reload_start = 1'b0;
  logic [2:0]  reload_element = '0;
  logic [63:0] write_data = '0;

  always #5 clk = ~clk;

  // ------------------------------------------------------------------
  // Reference and changed copy, each with its waveform SRAMs
  // ------------------------------------------------------------------
  typedef struct packed {
    logic [1:0]   slot;
    logic [7:0]   strobe;
    logic [7:0]   overrun;
    logic [7:0]   playing;
    logic         any_active;
    logic [7:0]   loaded;
    logic [7:0]   reload_done;
    logic [127:0] wave_out;
  } unit_out_t;

  unit_out_t    ref_out;
  unit_out_t    mut_out;
  logic [1:0]   ref_wave_clk;
  logic [1:0]   ref_wave_enable;
  logic [1:0]   ref_wave_write;
  logic [15:0]  ref_wave_address;
  logic [127:0] ref_read_data;
  logic [1:0]   mut_wave_clk;
  logic [1:0]   mut_wave_enable;
  logic [1:0]   mut_wave_write;
  logic [15:0]  mut_wave_address;
  logic [127:0] mut_read_data;

  playback u_ref (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .fire           (fire),
    .pending        (pending),
    .rebuilding     (rebuilding),
    .rebuild_all    (rebuild_all),
    .rebuild_busy   (rebuild_busy),
    .write_valid    (write_valid),
    .write_word     (write_word),
    .reload_start   (reload_start),
    .reload_element (reload_element),
    .wave_clk       (ref_wave_clk),
    .wave_enable    (ref_wave_enable),
    .wave_write     (ref_wave_write),
    .wave_address   (ref_wave_address),
    .wave_read_data (ref_read_data),
    .slot           (ref_out.slot),
    .strobe         (ref_out.strobe),
    .overrun        (ref_out.overrun),
    .playing        (ref_out.playing),
    .any_active     (ref_out.any_active),
    .loaded         (ref_out.loaded),
    .reload_done    (ref_out.reload_done),
    .wave_out       (ref_out.wave_out)
  );

  playback_changed u_mut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .fire           (fire),
    .pending        (pending),
    .rebuilding     (rebuilding),
    .rebuild_all    (rebuild_all),
    .rebuild_busy   (rebuild_busy),
    .write_valid    (write_valid),
    .write_word     (write_word),
    .reload_start   (reload_start),
    .reload_element (reload_element),
    .wave_clk       (mut_wave_clk),
    .wave_enable    (mut_wave_enable),
    .wave_write     (mut_wave_write),
    .wave_address   (mut_wave_address),
    .wave_read_data (mut_read_data),
    .slot           (mut_out.slot),
    .strobe         (mut_out.strobe),
    .overrun        (mut_out.overrun),
    .playing        (mut_out.playing),
    .any_active     (mut_out.any_active),
    .loaded         (mut_out.loaded),
    .reload_done    (mut_out.reload_done),
    .wave_out       (mut_out.wave_out)
  );

  for (genvar g = 0; g < 2; g++) begin : g_wave
    sram_wave u_ref_wave (
      .clk        (ref_wave_clk[g]),
      .enable     (ref_wave_enable[g]),
      .write      (ref_wave_write[g]),
      .address    (ref_wave_address[8*g +: 8]),
      .write_data (write_data),
      .read_data  (ref_read_data[64*g +: 64])
    );

    sram_wave u_mut_wave (
      .clk        (mut_wave_clk[g]),
      .enable     (mut_wave_enable[g]),
      .write      (mut_wave_write[g]),
      .address    (mut_wave_address[8*g +: 8]),
      .write_data (write_data),
      .read_data  (mut_read_data[64*g +: 64])
    );
  end

  // ------------------------------------------------------------------
  // Comparison of every output in every cycle
  // ------------------------------------------------------------------
  // The SRAM address counts only while the SRAM is enabled, because the
  // macro ignores it otherwise.
  int output_diffs  = 0;
  int idle_diffs    = 0;
  int passes        = 0;
  int second_passes = 0;
  int plays         = 0;
  logic [7:0] playing_q = '0;
  int resets        = 0;

  always @(negedge clk) begin
    logic [15:0] ref_address;
    logic [15:0] mut_address;
    for (int g = 0; g < 2; g++) begin
      ref_address[8*g +: 8] = (ref_wave_enable[g] | mut_wave_enable[g]) ? ref_wave_address[8*g +: 8] : 8'h0;
      mut_address[8*g +: 8] = (ref_wave_enable[g] | mut_wave_enable[g]) ? mut_wave_address[8*g +: 8] : 8'h0;
    end
    if ({ref_out, ref_wave_enable, ref_wave_write, ref_address}
        !== {mut_out, mut_wave_enable, mut_wave_write, mut_address}) begin
      output_diffs++;
      if (output_diffs <= 5)
        $display("%t  outputs differ: wave_out %h / %h", $realtime, ref_out.wave_out, mut_out.wave_out);
    end
    if ({ref_wave_clk, ref_wave_address} !== {mut_wave_clk, mut_wave_address})
      idle_diffs++;
    for (int e = 0; e < 8; e++)
      if (ref_out.playing[e] === 1'b1 && playing_q[e] !== 1'b1)
        plays++;
    playing_q = ref_out.playing;
  end

  // ------------------------------------------------------------------
  // Rebuild passes as the partition runs them
  // ------------------------------------------------------------------
  // A pass of element e starts only while e is not playing and after its
  // pending flag is set. Its broadcast holds rebuilding[e] for 259 cycles,
  // word k is written in the element's slot from 8 + 4k cycles, and the
  // reload starts in the cycle after word 63. A second pass of the same
  // element (LANE0 = LANE1) may start from 259 cycles after the first.
  // Pending clears with a reload_done while no pass of e is unwritten and
  // no update came after the last pass start.
  typedef struct {
    bit      on;
    int      element;
    int      age;
    int      word;
    bit      reload_next;
  } pass_t;

  pass_t pass_q [2];
  int    writing [8];
  bit    newer   [8];
  bit    reload_wait;
  bit    wait_clear;
  logic [7:0] clear_next;
  int    wait_element;
  int    plan_element;
  int    plan_at;
  int    second_at;
  int    second_element;
  int    update_at;

  function automatic void env_clear();
    for (int i = 0; i < 2; i++)
      pass_q[i].on = 1'b0;
    for (int e = 0; e < 8; e++) begin
      writing[e] = 0;
      newer[e]   = 1'b0;
    end
    pending        = '0;
    rebuilding     = '0;
    write_valid    = '0;
    reload_start   = 1'b0;
    rebuild_busy   = 1'b0;
    reload_wait    = 1'b0;
    wait_clear     = 1'b0;
    clear_next     = '0;
    plan_element   = -1;
    second_element = -1;
    update_at      = -1;
  endfunction

  function automatic void start_pass(int e);
    for (int i = 0; i < 2; i++)
      if (!pass_q[i].on) begin
        pass_q[i].on          = 1'b1;
        pass_q[i].element     = e;
        pass_q[i].age         = 0;
        pass_q[i].word        = 0;
        pass_q[i].reload_next = 1'b0;
        writing[e]++;
        newer[e]   = 1'b0;
        pending[e] = 1'b1;
        passes++;
        return;
      end
    $display("testbench error: no free pass record");
    $finish;
  endfunction

  function automatic bit passes_busy();
    return pass_q[0].on | pass_q[1].on;
  endfunction

  // the rebuild unit reports busy from the cycle after the pass start
  function automatic bit passes_armed();
    return (pass_q[0].on && pass_q[0].age > 0) || (pass_q[1].on && pass_q[1].age > 0);
  endfunction

  // One cycle of the environment, driven just after a rising edge
  function automatic void env_step(int cycle);
    logic [7:0] next_pending;
    next_pending = pending;

    // pending and the reload wait clear in the cycle after the last reload_done
    next_pending = next_pending & ~clear_next;
    if (wait_clear)
      reload_wait = 1'b0;
    for (int e = 0; e < 8; e++)
      clear_next[e] = ref_out.reload_done[e] & (writing[e] == 0) & ~newer[e];
    wait_clear = reload_wait && ref_out.reload_done[wait_element];

    // passes in flight
    rebuilding   = '0;
    write_valid  = '0;
    reload_start = 1'b0;
    for (int i = 0; i < 2; i++)
      if (pass_q[i].on) begin
        pass_q[i].age++;
        if (pass_q[i].reload_next) begin
          reload_start   = 1'b1;
          reload_element = 3'(pass_q[i].element);
          reload_wait    = 1'b1;
          wait_element   = pass_q[i].element;
          writing[pass_q[i].element]--;
          pass_q[i].on = 1'b0;
        end
        else begin
          if (pass_q[i].age <= 259)
            rebuilding[pass_q[i].element] = 1'b1;
          if (pass_q[i].age >= 8 + 4 * pass_q[i].word && ref_out.slot == 2'(pass_q[i].element % 4)) begin
            write_valid[pass_q[i].element / 4] = 1'b1;
            write_word  = 6'(pass_q[i].word);
            write_data  = {rand32(), rand32()};
            if (pass_q[i].word == 63)
              pass_q[i].reload_next = 1'b1;
            pass_q[i].word++;
          end
        end
      end

    // an update during the first pass, then the second pass of that element
    if (update_at == cycle) begin
      newer[second_element] = 1'b1;
      update_at = -1;
    end
    if (second_element >= 0 && cycle >= second_at && !ref_out.playing[second_element]) begin
      start_pass(second_element);
      second_passes++;
      second_element = -1;
    end

    // an update of a new element, then its pass when it is not playing
    if (plan_element < 0 && !passes_busy() && !reload_wait && second_element < 0 && rand32() % 256 == 0) begin
      plan_element = int'(rand32() % 8);
      plan_at      = cycle + 3 + int'(rand32() % 300);
      newer[plan_element]        = 1'b1;
      next_pending[plan_element] = 1'b1;
    end
    if (plan_element >= 0 && cycle >= plan_at && !ref_out.playing[plan_element]) begin
      start_pass(plan_element);
      next_pending[plan_element] = 1'b1;
      if (rand32() % 2 == 0) begin
        second_element = plan_element;
        second_at      = cycle + 259 + int'(rand32() % 12);
        update_at      = cycle + 100 + int'(rand32() % 150);
      end
      plan_element = -1;
    end

    pending      = next_pending;
    for (int e = 0; e < 8; e++)
      if (writing[e] != 0)
        pending[e] = 1'b1;
    rebuild_busy = passes_armed() | reload_wait;
  endfunction

  // ------------------------------------------------------------------
  // Runs: SRAM fill, then random strobes under passes, rebuilds and resets
  // ------------------------------------------------------------------
  task automatic clock(int n);
    repeat (n) @(posedge clk);
    #1;
  endtask

  initial begin
    int cycle;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    rand_state = seed * 32'h9E37_79B9 + 32'h0BAD_5EED;
    if (rand_state == 0)
      rand_state = 1;
    env_clear();
    clock(3);
    rst_n = 1'b1;

    // every word written, so that both copies hold the same contents
    rebuild_busy = 1'b1;
    for (int n = 0; n < 264; n++) begin
      write_valid = 2'b11;
      write_word  = 6'(n / 4);
      write_data  = {rand32(), rand32()};
      clock(1);
    end
    write_valid  = 2'b00;
    rebuild_busy = 1'b0;

    // buffers reloaded from the written contents
    rst_n = 1'b0;
    clock(2);
    rst_n = 1'b1;

    cycle = 0;
    while ($time < longint'(cycles) * 10) begin
      cycle++;
      fire = (rand32() % 6 == 0) ? 8'(rand32()) : '0;
      if (rand32() % 2048 == 0)
        rebuild_all = ~rebuild_all;
      env_step(cycle);
      if (rand32() % 20000 == 0) begin
        #(1 + rand32() % 8);
        rst_n = 1'b0;
        env_clear();
        resets++;
        clock(1 + rand32() % 2);
        rst_n = 1'b1;
      end
      else
        clock(1);
    end
    $display("cycles %0d, passes %0d, second passes %0d, playbacks %0d, resets %0d, cycles with changed idle SRAM pins %0d, cycles with changed outputs %0d",
             $time / 10, passes, second_passes, plays, resets, idle_diffs, output_diffs);
    if (output_diffs == 0)
      $display("TWIN SAME");
    else
      $display("TWIN DIFFERENT");
    $finish;
  end

endmodule
