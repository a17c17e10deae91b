// ------------------------------------------------------------------
// part_ctrl.sv : partition sequence, status and host access
// ------------------------------------------------------------------
module part_ctrl
  import hpd_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          xing_rst_n,
  input  logic          monitor_rst_n,
  input  logic          scan_en,

  // Sequencer
  input  logic          seq_arm,
  input  logic          seq_fire_start,
  input  logic [3:0]    seq_setup,
  input  logic [2:0]    seq_lane0,
  input  logic [2:0]    seq_lane1,
  input  logic          seq_pass_start,
  input  logic          seq_pass_kind,
  input  logic          seq_pass_lane,
  input  logic [2:0]    seq_pass_elem,
  input  logic          seq_rebuild,

  // Static configuration
  input  logic [7:0]    cfg_cap_delay,
  input  logic [15:0]   cfg_step_mon,
  input  logic [15:0]   cfg_step_core,
  input  logic [15:0]   cfg_phase_start,
  input  logic [15:0]   cfg_gain_i,
  input  logic [15:0]   cfg_gain_q,
  input  logic [31:0]   cfg_tissue,
  input  logic [10:0]   cfg_timeout,

  // Host access
  input  logic          cfg_req,
  input  logic          cfg_write,
  input  logic [8:0]    cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic          cfg_ack,
  output logic [31:0]   cfg_rdata,
  output logic          cfg_error,

  // Partition status
  output logic          sts_reset_done,
  output logic [1:0]    sts_ready,
  output logic          sts_idle,

  // Playback
  input  logic [7:0]    strobe,
  input  logic [7:0]    overrun,
  input  logic [7:0]    playing,
  input  logic          any_active,
  input  logic [7:0]    loaded,
  input  logic [7:0]    reload_done,
  input  logic          reload_start,
  input  logic [2:0]    reload_element,
  output logic [7:0]    pending,
  output logic          rebuild_all,

  // Rebuild
  output logic          pass_go,
  output logic [2:0]    pass_element,
  output logic          coef_valid_rebuild,
  output logic [31:0]   coef_data,
  input  logic          rebuild_busy,

  // Demodulator
  output logic          demod_start,
  output logic [1:0]    lane_enable,
  output logic [15:0]   offset0,
  output logic [15:0]   offset1,
  output logic [15:0]   phase_start,
  output logic [15:0]   step_mon,
  input  logic          reads_done,
  output logic          capture_request,
  output logic [7:0]    capture_address,
  input  logic          capture_ack,
  input  logic [31:0]   capture_data,
  input  logic [31:0]   amp_lane0,
  input  logic [31:0]   amp_lane1,

  // Update
  output logic [2:0]    element0,
  output logic [2:0]    element1,
  output logic [3:0]    setup,
  output logic [15:0]   gain_i,
  output logic [15:0]   gain_q,
  output logic [31:0]   tissue,
  input  logic          update_request,
  input  logic          update_write,
  input  logic [5:0]    update_address,
  input  logic          update_half,
  input  logic [31:0]   update_data,
  input  logic          update_lock,
  output logic          update_grant,
  output logic          coef_valid_update,
  input  logic          update_done,
  input  logic          update_lane,
  input  logic [2:0]    update_element,
  input  logic          update_converged,

  // Capture handshake
  output logic          start_toggle,
  output logic          abort_toggle,
  input  logic          done_toggle,
  input  logic          ack_toggle,

  // Coefficient SRAM
  output logic          coef_clk,
  output logic          coef_enable,
  output logic          coef_write,
  output logic [5:0]    coef_address,
  output logic [63:0]   coef_write_data,
  output logic [63:0]   coef_bit_mask,
  input  logic [63:0]   coef_read_data
);

  // ------------------------------------------------------------------
  // Sequencer and host request inputs (ungated)
  // ------------------------------------------------------------------
  logic arm_q;
  logic fire_start_q;
  logic pass_start_q;
  logic pass_kind_q;
  logic pass_lane_q;
  logic cfg_req_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_q        <= 1'b0;
      fire_start_q <= 1'b0;
      pass_start_q <= 1'b0;
      pass_kind_q  <= 1'b0;
      pass_lane_q  <= 1'b0;
      rebuild_all  <= 1'b0;
      cfg_req_q    <= 1'b0;
    end else begin
      arm_q        <= seq_arm;
      fire_start_q <= seq_fire_start;
      pass_start_q <= seq_pass_start;
      pass_kind_q  <= seq_pass_kind;
      pass_lane_q  <= seq_pass_lane;
      rebuild_all  <= seq_rebuild;
      cfg_req_q    <= cfg_req;
    end
  end

  // ------------------------------------------------------------------
  // Loop settings latched at arm
  // ------------------------------------------------------------------
  logic       loop_active;
  logic       arm_clk;
  logic [7:0] cap_delay;
  logic [15:0] step_core;
  logic [10:0] timeout;

  // The clock opens in the arm cycle itself, so every setting is taken
  // from the same cycle as seq_arm.
  clock_gate u_cg_arm (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (seq_arm & ~loop_active),
    .scan_en   (scan_en),
    .gated_clk (arm_clk)
  );

  always_ff @(posedge arm_clk or negedge rst_n) begin
    if (!rst_n) begin
      setup       <= '0;
      element0    <= '0;
      element1    <= '0;
      cap_delay   <= '0;
      step_mon    <= '0;
      step_core   <= '0;
      phase_start <= '0;
      gain_i      <= '0;
      gain_q      <= '0;
      tissue      <= '0;
      timeout     <= '0;
    end else begin
      setup       <= seq_setup;
      element0    <= seq_lane0;
      element1    <= seq_lane1;
      cap_delay   <= cfg_cap_delay;
      step_mon    <= cfg_step_mon;
      step_core   <= cfg_step_core;
      phase_start <= cfg_phase_start;
      gain_i      <= cfg_gain_i;
      gain_q      <= cfg_gain_q;
      tissue      <= cfg_tissue;
      timeout     <= cfg_timeout;
    end
  end

  // ------------------------------------------------------------------
  // Control clock
  // ------------------------------------------------------------------
  typedef enum logic [2:0] {
    HOST_IDLE,
    HOST_COEF,
    HOST_COEF_DATA,
    HOST_CAPTURE,
    HOST_DROP
  } host_state_t;

  typedef enum logic [1:0] {
    CAPTURE_IDLE,
    CAPTURE_WAIT,
    CAPTURE_DELAY,
    CAPTURE_RUN
  } capture_state_t;

  host_state_t    host_state;
  capture_state_t capture_state;
  logic           abort_wait;
  logic           ctrl_enable;
  logic           ctrl_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
    end else begin
      ctrl_enable <= seq_arm | arm_q | seq_pass_start | pass_start_q | cfg_req | cfg_req_q
                   | loop_active | abort_wait | (host_state != HOST_IDLE) | cfg_ack;
    end
  end

  clock_gate u_cg_ctrl (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (ctrl_enable),
    .scan_en   (scan_en),
    .gated_clk (ctrl_clk)
  );

  // ------------------------------------------------------------------
  // Capture handshake receivers (ungated)
  // ------------------------------------------------------------------
  logic done_pulse;
  logic ack_pulse;
  logic monitor_ready;

  sync_toggle u_sync_done (
    .clk       (clk),
    .rst_n     (rst_n),
    .toggle_in (done_toggle),
    .level     (),
    .pulse     (done_pulse)
  );

  sync_toggle u_sync_ack (
    .clk       (clk),
    .rst_n     (rst_n),
    .toggle_in (ack_toggle),
    .level     (),
    .pulse     (ack_pulse)
  );

  // The monitor reset asserts its synchronizer output asynchronously, so
  // only this register samples it. Every other register reads
  // monitor_ready, which also masks the done and acknowledge pulses that
  // the monitor side's reset makes by clearing its toggles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      monitor_ready <= 1'b0;
    end else begin
      monitor_ready <= monitor_rst_n;
    end
  end

  // ------------------------------------------------------------------
  // Pass start, decided in the cycle of seq_pass_start
  // ------------------------------------------------------------------
  logic [1:0] lane_ok;
  logic [3:0] pass_setup;

  assign pass_go      = seq_pass_start & (seq_pass_kind | (loop_active & lane_ok[seq_pass_lane]));
  assign pass_element = seq_pass_kind ? seq_pass_elem : (seq_pass_lane ? element1 : element0);
  assign pass_setup   = seq_pass_kind ? seq_setup : setup;

  // ------------------------------------------------------------------
  // Coefficient SRAM port
  // ------------------------------------------------------------------
  // The pass read owns the port in its first cycle, then the update, then the
  // host. The address registers are ungated so that the pass read can be
  // issued in the cycle after seq_pass_start.
  logic       coef_clock_enable;
  logic [1:0] tag_a;
  logic [1:0] tag_b;
  logic [1:0] tag_c;
  logic       half_a;
  logic       half_b;
  logic       half_c;
  logic       bit_mask_high;
  logic       bit_mask_low;
  logic [31:0] write_word;
  logic [63:0] read_data_q;
  logic       host_coef_request;
  logic       host_grant;
  logic [31:0] host_coef_data;

  assign update_grant = update_request & ~pass_go & coef_clock_enable;
  assign host_grant   = host_coef_request & ~pass_go & ~update_request & ~update_lock
                      & coef_clock_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_enable       <= 1'b0;
      coef_write        <= 1'b0;
      coef_address      <= '0;
      bit_mask_high     <= 1'b0;
      bit_mask_low      <= 1'b0;
      tag_a             <= COEF_NONE;
      half_a            <= 1'b0;
      coef_clock_enable <= 1'b0;
    end else begin
      coef_enable <= pass_go | update_grant | host_grant;
      coef_write  <= 1'b0;
      tag_a       <= COEF_NONE;
      if (pass_go) begin
        coef_address <= {pass_setup, pass_element[2:1]};
        half_a       <= pass_element[0];
        tag_a        <= COEF_REBUILD;
      end else if (update_grant) begin
        coef_address  <= update_address;
        half_a        <= update_half;
        coef_write    <= update_write;
        bit_mask_high <= update_half;
        bit_mask_low  <= ~update_half;
        tag_a         <= update_write ? COEF_NONE : COEF_UPDATE;
      end else if (host_grant) begin
        coef_address  <= {cfg_addr[6:3], cfg_addr[2:1]};
        half_a        <= cfg_addr[0];
        coef_write    <= cfg_write;
        bit_mask_high <= cfg_addr[0];
        bit_mask_low  <= ~cfg_addr[0];
        tag_a         <= cfg_write ? COEF_NONE : COEF_HOST;
      end
      coef_clock_enable <= pass_go | update_request | host_coef_request | coef_enable
                         | (tag_a != COEF_NONE) | (tag_b != COEF_NONE);
    end
  end

  clock_gate u_cg_coef (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (coef_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (coef_clk)
  );

  always_ff @(posedge coef_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_b       <= COEF_NONE;
      tag_c       <= COEF_NONE;
      half_b      <= 1'b0;
      half_c      <= 1'b0;
      write_word  <= '0;
      read_data_q <= '0;
    end else begin
      tag_b       <= tag_a;
      tag_c       <= tag_b;
      half_b      <= half_a;
      half_c      <= half_b;
      read_data_q <= coef_read_data;
      if (update_grant) begin
        write_word <= update_data;
      end else if (host_grant) begin
        write_word <= cfg_wdata;
      end
    end
  end

  assign coef_write_data    = {write_word, write_word};
  assign coef_bit_mask      = {{32{bit_mask_high}}, {32{bit_mask_low}}};
  assign coef_data          = half_c ? read_data_q[63:32] : read_data_q[31:0];
  assign coef_valid_rebuild = (tag_c == COEF_REBUILD);
  assign coef_valid_update  = (tag_c == COEF_UPDATE);
  assign host_coef_data     = coef_data;

  // ------------------------------------------------------------------
  // Loop sequence
  // ------------------------------------------------------------------
  logic [1:0]  lane_skip;
  logic [1:0]  lane_finished;
  logic [1:0]  pass_started;
  logic [1:0]  lane_seen;
  logic        last_pass;
  logic        capture_busy;
  logic        window_run;
  logic [7:0]  window_count;
  logic [7:0]  delay_count;
  logic [7:0]  strobe_count;
  logic [10:0] timeout_count;
  logic        lane0_strobe;
  logic        lane1_strobe;
  logic        missed_set;
  logic        aborted_set;
  logic        arm_refused;
  logic        tracking;
  logic [1:0]  lane_late;

  assign lane0_strobe = strobe[element0];
  assign lane1_strobe = strobe[element1];
  assign arm_refused  = capture_busy | abort_wait | ~monitor_ready;
  assign tracking     = (capture_state == CAPTURE_DELAY) | (capture_state == CAPTURE_RUN);
  assign lane_late    = {~lane_seen[1] & ~lane1_strobe, ~lane_seen[0] & ~lane0_strobe}
                      & {2{tracking & (strobe_count == 8'd255)}};

  // Sticky flag sets
  always_comb begin
    missed_set  = 1'b0;
    aborted_set = 1'b0;
    if (arm_q & loop_active) begin
      missed_set = 1'b1;
    end
    if (arm_q & ~loop_active & arm_refused) begin
      missed_set = 1'b1;
    end
    if ((capture_state == CAPTURE_WAIT) & ~(lane0_strobe | lane1_strobe)
        & (~monitor_ready | (window_run & (window_count == 8'd255)))) begin
      missed_set = 1'b1;
    end
    if (|lane_late) begin
      missed_set = 1'b1;
    end
    if (tracking & ~monitor_ready) begin
      aborted_set = 1'b1;
    end
    if ((capture_state == CAPTURE_RUN) & monitor_ready & ~done_pulse
        & (timeout_count == timeout)) begin
      aborted_set = 1'b1;
    end
  end

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_active   <= 1'b0;
      capture_state <= CAPTURE_IDLE;
      lane_skip     <= '0;
      lane_ok       <= '0;
      lane_finished <= '0;
      pass_started  <= '0;
      lane_seen     <= '0;
      last_pass     <= 1'b0;
      capture_busy  <= 1'b0;
      window_run    <= 1'b0;
      window_count  <= '0;
      delay_count   <= '0;
      strobe_count  <= '0;
      timeout_count <= '0;
      offset0       <= '0;
      offset1       <= '0;
      demod_start   <= 1'b0;
      lane_enable   <= '0;
      abort_wait    <= 1'b0;
    end else begin
      demod_start <= 1'b0;

      // Arm
      if (arm_q & ~loop_active) begin
        loop_active   <= 1'b1;
        lane_ok       <= '0;
        pass_started  <= '0;
        last_pass     <= 1'b0;
        window_run    <= 1'b0;
        window_count  <= '0;
        if (arm_refused) begin
          lane_skip     <= 2'b11;
          lane_finished <= 2'b11;
        end else begin
          lane_skip     <= 2'b00;
          lane_finished <= 2'b00;
          capture_state <= CAPTURE_WAIT;
        end
      end

      // Capture-start strobe
      if (capture_state == CAPTURE_WAIT) begin
        if (fire_start_q) begin
          window_run <= 1'b1;
        end
        if (window_run) begin
          window_count <= window_count + 8'd1;
        end
        if (lane0_strobe | lane1_strobe) begin
          lane_seen     <= {lane1_strobe, lane0_strobe};
          offset0       <= lane0_strobe ? 16'd0 : step_core;
          offset1       <= lane1_strobe ? 16'd0 : step_core;
          strobe_count  <= 8'd1;
          delay_count   <= '0;
          capture_busy  <= 1'b1;
          capture_state <= CAPTURE_DELAY;
        end else if (~monitor_ready | (window_run & (window_count == 8'd255))) begin
          lane_skip     <= 2'b11;
          lane_finished <= 2'b11;
          capture_state <= CAPTURE_IDLE;
        end
      end

      // Strobe of the other lane element
      if (tracking & (strobe_count != 8'd0)) begin
        strobe_count <= strobe_count + 8'd1;
        if (~lane_seen[0]) begin
          if (lane0_strobe) begin
            lane_seen[0] <= 1'b1;
          end else begin
            offset0 <= offset0 + step_core;
          end
        end
        if (~lane_seen[1]) begin
          if (lane1_strobe) begin
            lane_seen[1] <= 1'b1;
          end else begin
            offset1 <= offset1 + step_core;
          end
        end
        if (lane_late[0]) begin
          lane_skip[0]     <= 1'b1;
          lane_finished[0] <= 1'b1;
        end
        if (lane_late[1]) begin
          lane_skip[1]     <= 1'b1;
          lane_finished[1] <= 1'b1;
        end
      end

      // Start toggle after the capture delay
      if (capture_state == CAPTURE_DELAY) begin
        delay_count <= delay_count + 8'd1;
        if (delay_count == cap_delay) begin
          timeout_count <= '0;
          capture_state <= CAPTURE_RUN;
        end
      end

      // Done, timeout or monitor reset
      if (capture_state == CAPTURE_RUN) begin
        timeout_count <= timeout_count + 11'd1;
        if (monitor_ready & done_pulse) begin
          demod_start   <= 1'b1;
          lane_enable   <= ~(lane_skip | lane_late);
          capture_state <= CAPTURE_IDLE;
        end else if (aborted_set) begin
          abort_wait    <= monitor_ready;
          lane_skip     <= 2'b11;
          lane_finished <= 2'b11;
          capture_busy  <= 1'b0;
          capture_state <= CAPTURE_IDLE;
        end
      end else if (tracking & aborted_set) begin
        lane_skip     <= 2'b11;
        lane_finished <= 2'b11;
        capture_busy  <= 1'b0;
        capture_state <= CAPTURE_IDLE;
      end

      // A late done toggle during the abort handshake is dropped
      if (ack_pulse | ~monitor_ready) begin
        abort_wait <= 1'b0;
      end

      // Demodulation and update
      if (reads_done) begin
        capture_busy <= 1'b0;
      end
      if (update_done) begin
        lane_ok[update_lane]       <= 1'b1;
        lane_finished[update_lane] <= 1'b1;
      end

      // Loop passes
      if (pass_start_q & ~pass_kind_q & loop_active) begin
        pass_started[pass_lane_q] <= 1'b1;
        if (pass_lane_q) begin
          last_pass <= 1'b1;
        end
      end
      if (last_pass & ~rebuild_busy & ~pass_start_q) begin
        loop_active <= 1'b0;
        last_pass   <= 1'b0;
      end
    end
  end

  // Capture handshake senders
  // The toggles clear at once with either reset, also while the regional
  // gate holds this clock. Only their own next state and the clk_mon
  // synchronizers, which both resets also clear, read them.
  always_ff @(posedge ctrl_clk or negedge xing_rst_n) begin
    if (!xing_rst_n) begin
      start_toggle <= 1'b0;
      abort_toggle <= 1'b0;
    end else begin
      if ((capture_state == CAPTURE_DELAY) & (delay_count == cap_delay)) begin
        start_toggle <= ~start_toggle;
      end
      if ((capture_state == CAPTURE_RUN) & aborted_set & monitor_ready) begin
        abort_toggle <= ~abort_toggle;
      end
    end
  end

  // ------------------------------------------------------------------
  // Rebuild pending flags and status (ungated)
  // ------------------------------------------------------------------
  logic [7:0] converged;
  logic [7:0] overrun_flags;
  logic       capture_missed;
  logic       capture_aborted;
  logic       status_clear;
  logic       reset_done;
  logic [1:0] ready;
  logic       idle;
  logic [1:0] passes_writing [8];
  logic [7:0] coef_newer;
  logic [7:0] pass_hit;
  logic [7:0] update_hit;
  logic [7:0] reload_hit;
  logic [7:0] reload_last;

  // Two passes of one element can overlap (LANE0 = LANE1), and a reload
  // start restarts a reload that has not landed, so the element may see one
  // reload_done for both. passes_writing counts the passes that have not yet
  // written their last word. A reload_done while it is 0 belongs to the
  // element's last pass, and clears pending unless an update came after
  // that pass started.
  for (genvar e = 0; e < 8; e++) begin : g_pending
    assign pass_hit[e]    = pass_go & (pass_element == 3'(e));
    assign update_hit[e]  = update_done & (update_element == 3'(e));
    assign reload_hit[e]  = reload_start & (reload_element == 3'(e));
    assign reload_last[e] = reload_done[e] & (passes_writing[e] == 2'd0) & ~coef_newer[e];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 8; e++) begin
        passes_writing[e] <= '0;
      end
      coef_newer      <= '0;
      pending         <= '0;
      converged       <= '0;
      overrun_flags   <= '0;
      capture_missed  <= 1'b0;
      capture_aborted <= 1'b0;
      reset_done      <= 1'b0;
      sts_reset_done  <= 1'b0;
      sts_ready       <= '0;
      sts_idle        <= 1'b0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        if (pass_hit[e] & ~reload_hit[e]) begin
          passes_writing[e] <= passes_writing[e] + 2'd1;
        end else if (~pass_hit[e] & reload_hit[e] & (passes_writing[e] != 2'd0)) begin
          passes_writing[e] <= passes_writing[e] - 2'd1;
        end
        if (pass_hit[e]) begin
          coef_newer[e] <= 1'b0;
        end else if (update_hit[e]) begin
          coef_newer[e] <= 1'b1;
        end
        if (pass_hit[e] | update_hit[e]) begin
          pending[e] <= 1'b1;
        end else if (reload_last[e]) begin
          pending[e] <= 1'b0;
        end
        if (update_hit[e]) begin
          converged[e] <= update_converged;
        end
        if (overrun[e]) begin
          overrun_flags[e] <= 1'b1;
        end else if (status_clear & cfg_wdata[8 + e]) begin
          overrun_flags[e] <= 1'b0;
        end
      end
      if (missed_set) begin
        capture_missed <= 1'b1;
      end else if (status_clear & cfg_wdata[16]) begin
        capture_missed <= 1'b0;
      end
      if (aborted_set) begin
        capture_aborted <= 1'b1;
      end else if (status_clear & cfg_wdata[17]) begin
        capture_aborted <= 1'b0;
      end
      reset_done     <= reset_done | &loaded;
      sts_reset_done <= reset_done;
      sts_ready      <= ready;
      sts_idle       <= idle;
    end
  end

  assign ready[0] = loop_active & lane_finished[0] & ~pass_started[0] & (lane_skip[0] | ~playing[element0]);
  assign ready[1] = loop_active & lane_finished[1] & ~pass_started[1] & (lane_skip[1] | ~playing[element1]);
  assign idle     = ~loop_active & ~arm_q & ~pass_start_q & ~rebuild_busy & ~any_active;

  // ------------------------------------------------------------------
  // Host access
  // ------------------------------------------------------------------
  logic is_coef;
  logic is_status;
  logic is_amp;
  logic is_capture;

  assign is_coef    = (cfg_addr[8:7] == 2'b00);
  assign is_status  = (cfg_addr == CFG_STATUS);
  assign is_amp     = (cfg_addr == CFG_AMP_LANE0) | (cfg_addr == CFG_AMP_LANE1);
  assign is_capture = cfg_addr[8];

  assign status_clear      = (host_state == HOST_IDLE) & cfg_req_q & cfg_write & is_status;
  assign host_coef_request = (host_state == HOST_COEF);
  assign capture_request   = (host_state == HOST_CAPTURE);
  assign capture_address   = cfg_addr[7:0];

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_state <= HOST_IDLE;
      cfg_ack    <= 1'b0;
      cfg_error  <= 1'b0;
      cfg_rdata  <= '0;
    end else begin
      cfg_ack <= 1'b0;
      case (host_state)
        HOST_IDLE: begin
          if (cfg_req_q) begin
            cfg_error <= 1'b0;
            cfg_rdata <= '0;
            if (is_coef) begin
              host_state <= HOST_COEF;
            end else if (is_status) begin
              cfg_rdata  <= {14'd0, capture_aborted, capture_missed, overrun_flags, converged};
              cfg_ack    <= 1'b1;
              host_state <= HOST_DROP;
            end else if (is_amp & ~cfg_write) begin
              cfg_rdata  <= cfg_addr[1] ? amp_lane1 : amp_lane0;
              cfg_ack    <= 1'b1;
              host_state <= HOST_DROP;
            end else if (is_capture & ~cfg_write) begin
              host_state <= HOST_CAPTURE;
            end else begin
              cfg_error  <= 1'b1;
              cfg_ack    <= 1'b1;
              host_state <= HOST_DROP;
            end
          end
        end
        HOST_COEF: begin
          if (host_grant) begin
            if (cfg_write) begin
              cfg_ack    <= 1'b1;
              host_state <= HOST_DROP;
            end else begin
              host_state <= HOST_COEF_DATA;
            end
          end
        end
        HOST_COEF_DATA: begin
          if (tag_c == COEF_HOST) begin
            cfg_rdata  <= host_coef_data;
            cfg_ack    <= 1'b1;
            host_state <= HOST_DROP;
          end
        end
        HOST_CAPTURE: begin
          if (capture_ack) begin
            cfg_rdata  <= capture_data;
            cfg_ack    <= 1'b1;
            host_state <= HOST_DROP;
          end
        end
        default: begin
          if (!cfg_req_q) begin
            host_state <= HOST_IDLE;
          end
        end
      endcase
    end
  end

endmodule
