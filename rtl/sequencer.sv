// ------------------------------------------------------------------
// sequencer.sv : core registers, host decode and pass sequencing
// ------------------------------------------------------------------
module sequencer (
  input  logic             clk_core,
  input  logic             clk_top,
  input  logic             rst_n,

  // host accesses from the bridge
  input  logic             host_req,
  input  logic [13:0]      host_address,
  input  logic             host_write,
  input  logic [31:0]      host_wdata,
  output logic             host_ack,
  output logic             host_error,
  output logic [31:0]      host_rdata,

  // strobes
  input  logic             first_strobe,
  output logic             run,

  // template broadcast and host port
  output logic             tpl_start,
  output logic             tpl_shape,
  input  logic             tpl_busy,
  output logic             tpl_host_req,
  output logic             tpl_host_write,
  output logic             tpl_host_shape,
  output logic [7:0]       tpl_host_index,
  output logic             tpl_host_half,
  output logic [31:0]      tpl_host_wdata,
  input  logic             tpl_host_ack,
  input  logic [31:0]      tpl_host_rdata,

  // regional gates: [3:0] partitions, [4] top
  output logic [4:0]       gate_enable_next,
  input  logic [4:0]       gate_enable,

  // partition status
  input  logic [3:0]       sts_reset_done,
  input  logic [3:0][1:0]  sts_ready,
  input  logic [3:0]       sts_idle,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][31:0] cfg_rdata,
  input  logic [3:0]       cfg_error,

  // partition commands, one stage above each partition
  output logic [3:0]       seq_arm,
  output logic [3:0]       seq_fire_start,
  output logic [3:0][3:0]  seq_setup,
  output logic [3:0][2:0]  seq_lane0,
  output logic [3:0][2:0]  seq_lane1,
  output logic [3:0]       seq_pass_start,
  output logic [3:0]       seq_pass_kind,
  output logic [3:0]       seq_pass_lane,
  output logic [3:0][2:0]  seq_pass_elem,
  output logic [3:0]       seq_rebuild,

  // loop settings, one copy above each partition
  output logic [3:0][7:0]  cfg_cap_delay,
  output logic [3:0][15:0] cfg_step_mon,
  output logic [3:0][15:0] cfg_step_core,
  output logic [3:0][15:0] cfg_phase_start,
  output logic [3:0][15:0] cfg_gain_i,
  output logic [3:0][15:0] cfg_gain_q,
  output logic [3:0][31:0] cfg_tissue,
  output logic [3:0][10:0] cfg_timeout,

  // partition host port, one stage above each partition
  output logic [3:0]       cfg_req,
  output logic [3:0]       cfg_write,
  output logic [3:0][8:0]  cfg_addr,
  output logic [3:0][31:0] cfg_wdata
);

  typedef enum logic [2:0] {
    S_IDLE         = 3'd0,
    S_ARM          = 3'd1,
    S_WAIT_FIRE    = 3'd2,
    S_WAIT_READY   = 3'd3,
    S_REBUILD_WAIT = 3'd4,
    S_PASS_GO      = 3'd5,
    S_PASS_RUN     = 3'd6,
    S_WAIT_IDLE    = 3'd7
  } seq_state_t;

  typedef enum logic [1:0] {
    H_IDLE = 2'd0,
    H_OPEN = 2'd1,
    H_WAIT = 2'd2
  } host_state_t;

  localparam logic [5:0]  WORD_CTRL        = 6'd0;
  localparam logic [5:0]  WORD_CMD         = 6'd1;
  localparam logic [5:0]  WORD_SEQ_STATUS  = 6'd2;
  localparam logic [5:0]  WORD_CAP_DELAY   = 6'd3;
  localparam logic [5:0]  WORD_STEP_MON    = 6'd4;
  localparam logic [5:0]  WORD_STEP_CORE   = 6'd5;
  localparam logic [5:0]  WORD_PHASE_START = 6'd6;
  localparam logic [5:0]  WORD_GAIN        = 6'd7;
  localparam logic [5:0]  WORD_TISSUE      = 6'd8;
  localparam logic [5:0]  WORD_TIMEOUT     = 6'd9;
  localparam logic [10:0] TIMEOUT_RESET    = 11'd768;
  localparam logic [3:0]  WAKE_CYCLES      = 4'd15;

  seq_state_t  state_q;
  host_state_t host_state_q;
  host_state_t host_state_next;

  // control register
  logic        run_q;
  logic        adapt_q;
  logic [3:0]  setup_q;
  logic        shape_q;
  logic [2:0]  lane0_q;
  logic [2:0]  lane1_q;

  // sequence
  logic [3:0]  active_setup_q;
  logic        active_shape_q;
  logic [2:0]  active_lane0_q;
  logic [2:0]  active_lane1_q;
  logic        pass_kind_q;
  logic        pass_lane_q;
  logic [2:0]  pass_elem_q;
  logic        rebuilding_q;
  logic        rebuild_pending_q;
  logic [7:0]  loops_q;
  logic        busy;
  logic        fire_start;
  logic        fire_window_q;
  logic [3:0]  lane_ready;
  logic        ready_all;
  logic        idle_all;
  logic        start_rebuild;
  logic        tpl_hold;
  logic        tpl_free;
  logic [3:0]  wake_count_q;
  logic        wake_done;
  logic        arm_go;

  // host access
  logic [13:0] address_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic        dropped_q;
  logic        part_req_q;
  logic        tpl_req_q;
  logic        wake_top_q;
  logic [3:0]  wake_part_q;

  logic        is_reg;
  logic        is_part;
  logic        is_tpl;
  logic        status_hit;
  logic        amp_hit;
  logic        coef_hit;
  logic        capture_hit;
  logic [1:0]  part_sel;
  logic [8:0]  part_addr;
  logic [5:0]  reg_word;
  logic        reg_ok;
  logic [31:0] reg_rdata;
  logic [3:0]  part_open;
  logic        host_ready;
  logic        open_now;
  logic        finish_open;
  logic        issue_part;
  logic        issue_tpl;
  logic        finish_wait;
  logic        reg_write;
  logic        rebuild_command;

  // ------------------------------------------------------------------
  // Host address decode
  // ------------------------------------------------------------------
  // address_q is the AHB word address, haddr[15:2].
  assign reg_word    = address_q[5:0];
  assign is_reg      = (address_q[13:6] == 8'h01);
  assign status_hit  = (address_q[13:6] == 8'h02) & (address_q[5:2] == 4'b0000);
  assign amp_hit     = (address_q[13:6] == 8'h02) & (address_q[5:3] == 3'b001);
  assign coef_hit    = (address_q[13:9] == 5'b00100);
  assign capture_hit = (address_q[13:10] == 4'h4);
  assign is_tpl      = (address_q[13:10] == 4'h1);
  assign is_part     = status_hit | amp_hit | coef_hit | capture_hit;

  always_comb begin
    if (status_hit) begin
      part_sel  = address_q[1:0];
      part_addr = hpd_pkg::CFG_STATUS;
    end else if (amp_hit) begin
      part_sel  = address_q[2:1];
      part_addr = address_q[0] ? hpd_pkg::CFG_AMP_LANE1 : hpd_pkg::CFG_AMP_LANE0;
    end else if (coef_hit) begin
      part_sel  = address_q[8:7];
      part_addr = {2'b00, address_q[6:0]};
    end else begin
      part_sel  = address_q[9:8];
      part_addr = {1'b1, address_q[7:0]};
    end
  end

  assign reg_ok = (reg_word <= WORD_TIMEOUT) & ~(write_q & (reg_word == WORD_SEQ_STATUS));

  always_comb begin
    case (reg_word)
      WORD_CTRL:        reg_rdata = {13'h0, lane1_q, 1'b0, lane0_q, 3'h0, shape_q, setup_q, 2'h0, adapt_q, run_q};
      WORD_SEQ_STATUS:  reg_rdata = {11'h0, active_shape_q, active_setup_q, loops_q, 4'h0,
                                     rebuilding_q, rebuild_pending_q, (state_q == S_WAIT_FIRE), busy};
      WORD_CAP_DELAY:   reg_rdata = {24'h0, cfg_cap_delay[0]};
      WORD_STEP_MON:    reg_rdata = {16'h0, cfg_step_mon[0]};
      WORD_STEP_CORE:   reg_rdata = {16'h0, cfg_step_core[0]};
      WORD_PHASE_START: reg_rdata = {16'h0, cfg_phase_start[0]};
      WORD_GAIN:        reg_rdata = {cfg_gain_q[0], cfg_gain_i[0]};
      WORD_TISSUE:      reg_rdata = cfg_tissue[0];
      WORD_TIMEOUT:     reg_rdata = {21'h0, cfg_timeout[0]};
      default:          reg_rdata = 32'h0;
    endcase
  end

  // ------------------------------------------------------------------
  // Host access sequencing
  // ------------------------------------------------------------------
  // An access runs only once the gates it needs are open. The template is
  // taken only between passes, and a pending template access holds the next pass.
  assign part_open   = gate_enable[3:0];
  assign host_ready  = gate_enable[4] & (~is_part | part_open[part_sel]);
  assign open_now    = (host_state_q == H_OPEN) & host_req & host_ready;
  assign finish_open = open_now & ~is_part & ~is_tpl;
  assign issue_part  = open_now & is_part;
  assign issue_tpl   = open_now & is_tpl & tpl_free;
  assign finish_wait = (host_state_q == H_WAIT) & (is_part ? cfg_ack[part_sel] : tpl_host_ack);
  assign reg_write   = finish_open & is_reg & reg_ok & write_q;
  assign tpl_free    = ~tpl_busy & (state_q != S_PASS_GO);
  assign tpl_hold    = (host_state_q != H_IDLE) & is_tpl;

  always_comb begin
    host_state_next = host_state_q;
    case (host_state_q)
      H_IDLE: begin
        if (host_req) begin
          host_state_next = H_OPEN;
        end
      end
      H_OPEN: begin
        if (~host_req | finish_open) begin
          host_state_next = H_IDLE;
        end else if (issue_part | issue_tpl) begin
          host_state_next = H_WAIT;
        end
      end
      default: begin
        if (finish_wait) begin
          host_state_next = H_IDLE;
        end
      end
    endcase
  end

  // A request withdrawn by an AHB reset completes towards the partition
  // or template but is not acknowledged.
  assign host_ack   = finish_open | (finish_wait & host_req & ~dropped_q);
  assign host_error = (host_state_q == H_OPEN) ? ~(is_reg & reg_ok) : (is_part & cfg_error[part_sel]);
  assign host_rdata = (host_state_q == H_OPEN) ? reg_rdata : (is_part ? cfg_rdata[part_sel] : tpl_host_rdata);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      host_state_q <= H_IDLE;
      address_q    <= 14'h0;
      write_q      <= 1'b0;
      wdata_q      <= 32'h0;
      dropped_q    <= 1'b0;
      part_req_q   <= 1'b0;
      tpl_req_q    <= 1'b0;
      wake_top_q   <= 1'b0;
      wake_part_q  <= 4'h0;
    end else begin
      host_state_q <= host_state_next;
      tpl_req_q    <= issue_tpl;
      wake_top_q   <= (host_state_next != H_IDLE);

      for (int p = 0; p < 4; p++) begin
        wake_part_q[p] <= (host_state_q != H_IDLE) & (host_state_next != H_IDLE) & is_part & (part_sel == 2'(p));
      end

      if ((host_state_q == H_IDLE) & host_req) begin
        address_q <= host_address;
        write_q   <= host_write;
        wdata_q   <= host_wdata;
        dropped_q <= 1'b0;
      end else if (host_state_q == H_WAIT) begin
        dropped_q <= dropped_q | ~host_req;
      end

      if (issue_part) begin
        part_req_q <= 1'b1;
      end else if (finish_wait) begin
        part_req_q <= 1'b0;
      end
    end
  end

  assign tpl_host_req   = tpl_req_q;
  assign tpl_host_write = write_q;
  assign tpl_host_shape = address_q[9];
  assign tpl_host_index = address_q[8:1];
  assign tpl_host_half  = address_q[0];
  assign tpl_host_wdata = wdata_q;

  // ------------------------------------------------------------------
  // Control register
  // ------------------------------------------------------------------
  always_ff @(posedge clk_top or negedge rst_n) begin
    if (!rst_n) begin
      run_q   <= 1'b0;
      adapt_q <= 1'b0;
      setup_q <= 4'h0;
      shape_q <= 1'b0;
      lane0_q <= 3'h0;
      lane1_q <= 3'h0;
    end else if (reg_write & (reg_word == WORD_CTRL)) begin
      run_q   <= wdata_q[0];
      adapt_q <= wdata_q[1];
      setup_q <= wdata_q[7:4];
      shape_q <= wdata_q[8];
      lane0_q <= wdata_q[14:12];
      lane1_q <= wdata_q[18:16];
    end
  end

  assign run = run_q;

  // ------------------------------------------------------------------
  // Loop settings
  // ------------------------------------------------------------------
  // The settings are held once above each partition rather than once in
  // the centre and staged again; reads return the copy of partition 0.
  localparam int SETTING_WORDS = 7;

  logic [SETTING_WORDS-1:0]      setting_hit;
  logic [3:0][SETTING_WORDS-1:0] setting_write_q;
  logic [31:0]                   setting_data_q;

  // Settings write stage
  // The write decode is registered as one strobe per copy and word, and each
  // copy takes the delayed data a cycle later, which keeps the host decode off
  // the enables of all four copies. The top gate enable lags the host state by
  // two cycles, so the gate is still open for that write, and the acknowledge
  // needs several hclk cycles to reach the AHB, so no transfer sees it.
  assign setting_hit = {SETTING_WORDS{reg_write}}
                     & {reg_word == WORD_TIMEOUT,     reg_word == WORD_TISSUE,
                        reg_word == WORD_GAIN,        reg_word == WORD_PHASE_START,
                        reg_word == WORD_STEP_CORE,   reg_word == WORD_STEP_MON,
                        reg_word == WORD_CAP_DELAY};

  always_ff @(posedge clk_top or negedge rst_n) begin
    if (!rst_n) begin
      setting_data_q <= 32'h0;
    end else begin
      setting_data_q <= wdata_q;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_settings
    (* keep *)
    always_ff @(posedge clk_top or negedge rst_n) begin
      if (!rst_n) begin
        setting_write_q[p] <= '0;
      end else begin
        setting_write_q[p] <= setting_hit;
      end
    end

    (* keep *)
    always_ff @(posedge clk_top or negedge rst_n) begin
      if (!rst_n) begin
        cfg_cap_delay[p]   <= 8'h0;
        cfg_step_mon[p]    <= 16'h0;
        cfg_step_core[p]   <= 16'h0;
        cfg_phase_start[p] <= 16'h0;
        cfg_gain_i[p]      <= 16'h0;
        cfg_gain_q[p]      <= 16'h0;
        cfg_tissue[p]      <= 32'h0;
        cfg_timeout[p]     <= TIMEOUT_RESET;
      end else begin
        if (setting_write_q[p][0]) begin
          cfg_cap_delay[p] <= setting_data_q[7:0];
        end
        if (setting_write_q[p][1]) begin
          cfg_step_mon[p] <= setting_data_q[15:0];
        end
        if (setting_write_q[p][2]) begin
          cfg_step_core[p] <= setting_data_q[15:0];
        end
        if (setting_write_q[p][3]) begin
          cfg_phase_start[p] <= setting_data_q[15:0];
        end
        if (setting_write_q[p][4]) begin
          cfg_gain_i[p] <= setting_data_q[15:0];
          cfg_gain_q[p] <= setting_data_q[31:16];
        end
        if (setting_write_q[p][5]) begin
          cfg_tissue[p] <= setting_data_q;
        end
        if (setting_write_q[p][6]) begin
          cfg_timeout[p] <= setting_data_q[10:0];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Loop and rebuild sequence
  // ------------------------------------------------------------------
  // A strobe reaching the partitions together with seq_arm may be missed
  // there, so strobes count from the second cycle of the wait.
  assign busy            = (state_q != S_IDLE);
  assign fire_start      = (state_q == S_WAIT_FIRE) & ((first_strobe & fire_window_q) | ~run_q);
  assign idle_all        = &sts_idle;
  assign start_rebuild   = (state_q == S_IDLE) & rebuild_pending_q;
  assign rebuild_command = reg_write & (reg_word == WORD_CMD) & wdata_q[0];

  // Arm wait
  // A monitor reset release or abort acknowledge that came while a
  // partition gate was closed reaches that partition's core side only
  // once the gate opens, so the arm waits until every partition gate has
  // been open for WAKE_CYCLES cycles. In steady running the gates never
  // close, and the arm takes one cycle as before.
  assign wake_done = (wake_count_q == WAKE_CYCLES);
  assign arm_go    = (state_q == S_ARM) & run_q & wake_done;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      wake_count_q <= 4'h0;
    end else if (&gate_enable[3:0]) begin
      wake_count_q <= wake_count_q + {3'h0, ~wake_done};
    end else begin
      wake_count_q <= 4'h0;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_ready
    assign lane_ready[p] = sts_ready[p][pass_lane_q];
  end
  assign ready_all = &lane_ready;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state_q           <= S_IDLE;
      active_setup_q    <= 4'h0;
      active_shape_q    <= 1'b0;
      active_lane0_q    <= 3'h0;
      active_lane1_q    <= 3'h0;
      pass_kind_q       <= 1'b0;
      pass_lane_q       <= 1'b0;
      pass_elem_q       <= 3'h0;
      rebuilding_q      <= 1'b0;
      rebuild_pending_q <= 1'b0;
      loops_q           <= 8'h0;
      fire_window_q     <= 1'b0;
    end else begin
      rebuild_pending_q <= (rebuild_pending_q & ~start_rebuild) | rebuild_command;
      fire_window_q     <= (state_q == S_WAIT_FIRE);

      case (state_q)
        S_IDLE: begin
          if (rebuild_pending_q) begin
            active_setup_q <= setup_q;
            active_shape_q <= shape_q;
            pass_kind_q    <= 1'b1;
            pass_elem_q    <= 3'h0;
            rebuilding_q   <= 1'b1;
            state_q        <= S_REBUILD_WAIT;
          end else if (run_q & adapt_q) begin
            active_setup_q <= setup_q;
            active_shape_q <= shape_q;
            active_lane0_q <= lane0_q;
            active_lane1_q <= lane1_q;
            pass_kind_q    <= 1'b0;
            pass_lane_q    <= 1'b0;
            state_q        <= S_ARM;
          end
        end
        // Clearing RUN during the arm wait cancels the arm
        S_ARM: begin
          if (~run_q) begin
            state_q <= S_IDLE;
          end else if (wake_done) begin
            state_q <= S_WAIT_FIRE;
          end
        end
        // Clearing RUN releases an armed loop. The partitions then time out
        // and report the capture missed.
        S_WAIT_FIRE: begin
          if (fire_start) begin
            state_q <= S_WAIT_READY;
          end
        end
        S_WAIT_READY: begin
          if (ready_all & ~tpl_hold) begin
            state_q <= S_PASS_GO;
          end
        end
        S_REBUILD_WAIT: begin
          if (idle_all & ~tpl_hold) begin
            state_q <= S_PASS_GO;
          end
        end
        S_PASS_GO: begin
          state_q <= S_PASS_RUN;
        end
        S_PASS_RUN: begin
          if (~tpl_busy) begin
            if (pass_kind_q) begin
              pass_elem_q <= pass_elem_q + 3'h1;
              if (pass_elem_q == 3'h7) begin
                state_q <= S_WAIT_IDLE;
              end else begin
                state_q <= S_REBUILD_WAIT;
              end
            end else begin
              pass_lane_q <= 1'b1;
              if (pass_lane_q) begin
                state_q <= S_WAIT_IDLE;
              end else begin
                state_q <= S_WAIT_READY;
              end
            end
          end
        end
        default: begin
          if (idle_all) begin
            rebuilding_q <= 1'b0;
            loops_q      <= loops_q + {7'h0, ~rebuilding_q};
            state_q      <= S_IDLE;
          end
        end
      endcase
    end
  end

  assign tpl_start = (state_q == S_PASS_GO);
  assign tpl_shape = active_shape_q;

  // ------------------------------------------------------------------
  // Regional gate enables
  // ------------------------------------------------------------------
  // One state compare and an OR of registered requests, so the path to the
  // enable flops beside the gates stays short.
  //
  // The partition gates stay open for two cycles after RUN falls, so that
  // each partition's strobe register takes the masked strobes before its
  // clock stops. Otherwise a strobe held high across RUN leaves that
  // register at 1 and is not seen as a rising edge when RUN is set again.
  // The tail runs on the ungated clock, because the top gate closes too.
  logic [1:0] run_tail_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      run_tail_q <= 2'b00;
    end else begin
      run_tail_q <= {run_tail_q[0], run_q};
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_enable
    assign gate_enable_next[p] = busy | run_q | (|run_tail_q) | wake_part_q[p]
                               | ~sts_reset_done[p] | ~sts_idle[p];
  end
  assign gate_enable_next[4] = busy | run_q | wake_top_q;

  // ------------------------------------------------------------------
  // Partition stages
  // ------------------------------------------------------------------
  for (genvar p = 0; p < 4; p++) begin : g_part
    (* keep *)
    always_ff @(posedge clk_top or negedge rst_n) begin
      if (!rst_n) begin
        seq_arm[p]        <= 1'b0;
        seq_fire_start[p] <= 1'b0;
        seq_setup[p]      <= 4'h0;
        seq_lane0[p]      <= 3'h0;
        seq_lane1[p]      <= 3'h0;
        seq_pass_start[p] <= 1'b0;
        seq_pass_kind[p]  <= 1'b0;
        seq_pass_lane[p]  <= 1'b0;
        seq_pass_elem[p]  <= 3'h0;
        seq_rebuild[p]    <= 1'b0;
        cfg_req[p]        <= 1'b0;
        cfg_write[p]      <= 1'b0;
        cfg_addr[p]       <= 9'h0;
        cfg_wdata[p]      <= 32'h0;
      end else begin
        seq_arm[p]        <= arm_go;
        seq_fire_start[p] <= fire_start;
        seq_setup[p]      <= active_setup_q;
        seq_lane0[p]      <= active_lane0_q;
        seq_lane1[p]      <= active_lane1_q;
        seq_pass_start[p] <= (state_q == S_PASS_GO);
        seq_pass_kind[p]  <= pass_kind_q;
        seq_pass_lane[p]  <= pass_lane_q;
        seq_pass_elem[p]  <= pass_elem_q;
        seq_rebuild[p]    <= rebuilding_q;
        // cfg_req drops in the cycle after cfg_ack
        cfg_req[p]        <= part_req_q & (part_sel == 2'(p)) & ~cfg_ack[p];
        cfg_write[p]      <= write_q;
        cfg_addr[p]       <= part_addr;
        cfg_wdata[p]      <= wdata_q;
      end
    end
  end

endmodule
