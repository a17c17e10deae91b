// ------------------------------------------------------------------
// playback_twin_tb.sv : playback and waveform SRAMs against a changed copy
// ------------------------------------------------------------------
module playback_twin_tb;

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
  // Reference and changed copy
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

  for (genvar g = 0; g < 2; g++) begin : g_ref_wave
    sram_wave u_wave (
      .clk        (ref_wave_clk[g]),
      .enable     (ref_wave_enable[g]),
      .write      (ref_wave_write[g]),
      .address    (ref_wave_address[8*g +: 8]),
      .write_data (write_data),
      .read_data  (ref_read_data[64*g +: 64])
    );
  end

  playback u_mut (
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

  for (genvar g = 0; g < 2; g++) begin : g_mut_wave
    sram_wave_changed u_wave (
      .clk        (mut_wave_clk[g]),
      .enable     (mut_wave_enable[g]),
      .write      (mut_wave_write[g]),
      .address    (mut_wave_address[8*g +: 8]),
      .write_data (write_data),
      .read_data  (mut_read_data[64*g +: 64])
    );
  end

  // ------------------------------------------------------------------
  // Comparison of every output, and of the SRAM read ports
  // ------------------------------------------------------------------
  int output_diffs = 0;
  int port_diffs   = 0;
  int fills        = 0;
  int writes       = 0;
  int resets       = 0;

  always @(negedge clk) begin
    if ({ref_out, ref_wave_enable, ref_wave_write, ref_wave_address}
        !== {mut_out, mut_wave_enable, mut_wave_write, mut_wave_address}) begin
      output_diffs++;
      if (output_diffs <= 5)
        $display("%t  outputs differ: wave_out %h / %h", $realtime, ref_out.wave_out, mut_out.wave_out);
    end
    if (ref_read_data !== mut_read_data)
      port_diffs++;
    if (u_ref.fill_valid != 0)
      fills++;
    if ((ref_wave_enable & ref_wave_write) != 0)
      writes++;
  end

  // ------------------------------------------------------------------
  // Runs: SRAM fill, then random strobes, rebuild writes, reloads and resets
  // ------------------------------------------------------------------
  task automatic clock(int n);
    repeat (n) @(posedge clk);
    #1;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    rand_state = seed * 32'h9E37_79B9 + 32'h5EED_0DD5;
    if (rand_state == 0)
      rand_state = 1;
    clock(3);
    rst_n = 1'b1;

    // every word written, so that both copies hold the same contents; the
    // first words come round again because the group clock opens a cycle late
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

    while ($time < longint'(cycles) * 10) begin
      int mode;
      mode = int'(rand32() % 16);
      fire         = (rand32() % 8 == 0) ? 8'(rand32()) : '0;
      pending      = (rand32() % 64 == 0) ? 8'(rand32()) : pending;
      rebuilding   = (rand32() % 64 == 0) ? 8'(rand32() & rand32()) : rebuilding;
      rebuild_all  = (rand32() % 128 == 0) ? ~rebuild_all : rebuild_all;
      rebuild_busy = (rand32() % 32 == 0) ? ~rebuild_busy : rebuild_busy;
      write_valid  = rebuild_busy ? 2'(rand32()) : 2'b00;
      write_word   = 6'(rand32());
      write_data   = {rand32(), rand32()};
      reload_start   = rand32() % 48 == 0;
      reload_element = 3'(rand32());
      if (mode == 0 && rand32() % 64 == 0) begin
        #(1 + rand32() % 8);
        rst_n = 1'b0;
        resets++;
        clock(1 + rand32() % 2);
        rst_n = 1'b1;
      end
      else
        clock(1);
    end
    $display("cycles %0d, buffer fills %0d, SRAM writes %0d, resets %0d, cycles with changed read data %0d, cycles with changed outputs %0d",
             $time / 10, fills, writes, resets, port_diffs, output_diffs);
    if (output_diffs == 0)
      $display("TWIN SAME");
    else
      $display("TWIN DIFFERENT");
    $finish;
  end

endmodule
