// ------------------------------------------------------------------
// hpd_part.sv : eight-element channel-group partition
// ------------------------------------------------------------------
module hpd_part (
  input  logic          clk_core,
  input  logic          rst_core_n,

  // Fire strobes
  input  logic [7:0]    fire,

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

  // Status
  output logic          sts_reset_done,
  output logic [1:0]    sts_ready,
  output logic          sts_idle,

  // Template broadcast
  input  logic          tpl_valid,
  input  logic [7:0]    tpl_index,
  input  logic [15:0]   tpl_base,
  input  logic [15:0]   tpl_harm_i,
  input  logic [15:0]   tpl_harm_q,

  // Scan
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [1:0]    scan_in,
  output logic [1:0]    scan_out,

  // South edge
  output logic [127:0]  wave_out,
  input  logic          clk_mon,
  input  logic          rst_mon_n,
  input  logic [23:0]   mon_data
);

  // Chains are stitched by the flow
  assign scan_out = 2'b00;

  // ------------------------------------------------------------------
  // Reset synchronizers
  // ------------------------------------------------------------------
  logic core_rst_n;
  logic monitor_in_core_rst_n;
  logic core_xing_rst_n;
  logic monitor_rst_n;
  logic core_in_monitor_rst_n;
  logic monitor_xing_rst_n;

  reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_reset_monitor_core (
    .clk       (clk_core),
    .rst_in_n  (rst_mon_n),
    .test_mode (test_mode),
    .rst_out_n (monitor_in_core_rst_n)
  );

  reset_sync u_reset_monitor (
    .clk       (clk_mon),
    .rst_in_n  (rst_mon_n),
    .test_mode (test_mode),
    .rst_out_n (monitor_rst_n)
  );

  reset_sync u_reset_core_monitor (
    .clk       (clk_mon),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_in_monitor_rst_n)
  );

  // The capture unit and the core side's capture toggles reset with either
  // domain. The core side's other registers see the monitor reset only
  // through monitor_ready in part_ctrl.
  assign core_xing_rst_n    = core_rst_n & monitor_in_core_rst_n;
  assign monitor_xing_rst_n = monitor_rst_n & core_in_monitor_rst_n;

  // ------------------------------------------------------------------
  // Interconnect
  // ------------------------------------------------------------------
  logic [1:0]   slot;
  logic [7:0]   strobe;
  logic [7:0]   overrun;
  logic [7:0]   playing;
  logic         any_active;
  logic [7:0]   loaded;
  logic [7:0]   reload_done;
  logic [7:0]   pending;
  logic         rebuild_all;
  logic [7:0]   rebuilding;
  logic         rebuild_busy;
  logic [1:0]   wave_write_valid;
  logic [5:0]   wave_write_word;
  logic [63:0]  wave_write_data;
  logic         reload_start;
  logic [2:0]   reload_element;
  logic [1:0]   wave_clk;
  logic [1:0]   wave_enable;
  logic [1:0]   wave_write;
  logic [15:0]  wave_address;
  logic [127:0] wave_read_data;

  logic         pass_go;
  logic [2:0]   pass_element;
  logic         coef_valid_rebuild;
  logic         coef_valid_update;
  logic [31:0]  coef_data;

  logic         demod_start;
  logic [1:0]   lane_enable;
  logic [15:0]  offset0;
  logic [15:0]  offset1;
  logic [15:0]  phase_start;
  logic [15:0]  step_mon;
  logic         lane_done;
  logic         lane_id;
  logic [31:0]  amp_lane0;
  logic [31:0]  amp_lane1;
  logic         reads_done;
  logic         capture_request;
  logic [7:0]   capture_address;
  logic         capture_ack;
  logic [31:0]  capture_data;
  logic         capture_read_clk;
  logic         capture_read_enable;
  logic [7:0]   capture_read_address;
  logic [31:0]  capture_read_data;

  logic [2:0]   element0;
  logic [2:0]   element1;
  logic [3:0]   setup;
  logic [15:0]  gain_i;
  logic [15:0]  gain_q;
  logic [31:0]  tissue;
  logic         update_request;
  logic         update_write;
  logic [5:0]   update_address;
  logic         update_half;
  logic [31:0]  update_data;
  logic         update_lock;
  logic         update_grant;
  logic         update_done;
  logic         update_lane;
  logic [2:0]   update_element;
  logic         update_converged;

  logic         start_toggle;
  logic         abort_toggle;
  logic         done_toggle;
  logic         ack_toggle;
  logic         capture_write_clk;
  logic         capture_write_enable;
  logic [7:0]   capture_write_address;
  logic [31:0]  capture_write_data;

  logic         coef_clk;
  logic         coef_enable;
  logic         coef_write;
  logic [5:0]   coef_address;
  logic [63:0]  coef_write_data;
  logic [63:0]  coef_bit_mask;
  logic [63:0]  coef_read_data;

  // ------------------------------------------------------------------
  // Units
  // ------------------------------------------------------------------
  playback u_playback (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .fire           (fire),
    .pending        (pending),
    .rebuilding     (rebuilding),
    .rebuild_all    (rebuild_all),
    .rebuild_busy   (rebuild_busy),
    .write_valid    (wave_write_valid),
    .write_word     (wave_write_word),
    .reload_start   (reload_start),
    .reload_element (reload_element),
    .wave_clk       (wave_clk),
    .wave_enable    (wave_enable),
    .wave_write     (wave_write),
    .wave_address   (wave_address),
    .wave_read_data (wave_read_data),
    .slot           (slot),
    .strobe         (strobe),
    .overrun        (overrun),
    .playing        (playing),
    .any_active     (any_active),
    .loaded         (loaded),
    .reload_done    (reload_done),
    .wave_out       (wave_out)
  );

  capture u_capture_unit (
    .clk_mon       (clk_mon),
    .rst_n         (monitor_xing_rst_n),
    .scan_en       (scan_en),
    .mon_data      (mon_data),
    .start_toggle  (start_toggle),
    .abort_toggle  (abort_toggle),
    .done_toggle   (done_toggle),
    .ack_toggle    (ack_toggle),
    .capture_clk   (capture_write_clk),
    .write_enable  (capture_write_enable),
    .write_address (capture_write_address),
    .write_data    (capture_write_data)
  );

  demod u_demod (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .start             (demod_start),
    .lane_enable       (lane_enable),
    .offset0           (offset0),
    .offset1           (offset1),
    .phase_start       (phase_start),
    .step_mon          (step_mon),
    .capture_clk       (capture_read_clk),
    .capture_enable    (capture_read_enable),
    .capture_address   (capture_read_address),
    .capture_read_data (capture_read_data),
    .host_request      (capture_request),
    .host_address      (capture_address),
    .host_ack          (capture_ack),
    .host_data         (capture_data),
    .lane_done         (lane_done),
    .lane_id           (lane_id),
    .amp_lane0         (amp_lane0),
    .amp_lane1         (amp_lane1),
    .reads_done        (reads_done)
  );

  update u_update (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .start           (lane_done),
    .lane            (lane_id),
    .amp_lane0       (amp_lane0),
    .amp_lane1       (amp_lane1),
    .element0        (element0),
    .element1        (element1),
    .setup           (setup),
    .gain_i          (gain_i),
    .gain_q          (gain_q),
    .tissue          (tissue),
    .coef_request    (update_request),
    .coef_write      (update_write),
    .coef_address    (update_address),
    .coef_half       (update_half),
    .coef_write_data (update_data),
    .coef_lock       (update_lock),
    .coef_grant      (update_grant),
    .coef_valid      (coef_valid_update),
    .coef_data       (coef_data),
    .done            (update_done),
    .done_lane       (update_lane),
    .element         (update_element),
    .converged       (update_converged)
  );

  rebuild u_rebuild (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .pass_go        (pass_go),
    .pass_element   (pass_element),
    .tpl_valid      (tpl_valid),
    .tpl_index      (tpl_index),
    .tpl_base       (tpl_base),
    .tpl_harm_i     (tpl_harm_i),
    .tpl_harm_q     (tpl_harm_q),
    .coef_valid     (coef_valid_rebuild),
    .coef_data      (coef_data),
    .slot           (slot),
    .write_valid    (wave_write_valid),
    .write_word     (wave_write_word),
    .write_data     (wave_write_data),
    .reload_start   (reload_start),
    .reload_element (reload_element),
    .reload_done    (reload_done),
    .rebuilding     (rebuilding),
    .busy           (rebuild_busy)
  );

  part_ctrl u_part_ctrl (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .xing_rst_n         (core_xing_rst_n),
    .monitor_rst_n      (monitor_in_core_rst_n),
    .scan_en            (scan_en),
    .seq_arm            (seq_arm),
    .seq_fire_start     (seq_fire_start),
    .seq_setup          (seq_setup),
    .seq_lane0          (seq_lane0),
    .seq_lane1          (seq_lane1),
    .seq_pass_start     (seq_pass_start),
    .seq_pass_kind      (seq_pass_kind),
    .seq_pass_lane      (seq_pass_lane),
    .seq_pass_elem      (seq_pass_elem),
    .seq_rebuild        (seq_rebuild),
    .cfg_cap_delay      (cfg_cap_delay),
    .cfg_step_mon       (cfg_step_mon),
    .cfg_step_core      (cfg_step_core),
    .cfg_phase_start    (cfg_phase_start),
    .cfg_gain_i         (cfg_gain_i),
    .cfg_gain_q         (cfg_gain_q),
    .cfg_tissue         (cfg_tissue),
    .cfg_timeout        (cfg_timeout),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .cfg_error          (cfg_error),
    .sts_reset_done     (sts_reset_done),
    .sts_ready          (sts_ready),
    .sts_idle           (sts_idle),
    .strobe             (strobe),
    .overrun            (overrun),
    .playing            (playing),
    .any_active         (any_active),
    .loaded             (loaded),
    .reload_done        (reload_done),
    .reload_start       (reload_start),
    .reload_element     (reload_element),
    .pending            (pending),
    .rebuild_all        (rebuild_all),
    .pass_go            (pass_go),
    .pass_element       (pass_element),
    .coef_valid_rebuild (coef_valid_rebuild),
    .coef_data          (coef_data),
    .rebuild_busy       (rebuild_busy),
    .demod_start        (demod_start),
    .lane_enable        (lane_enable),
    .offset0            (offset0),
    .offset1            (offset1),
    .phase_start        (phase_start),
    .step_mon           (step_mon),
    .reads_done         (reads_done),
    .capture_request    (capture_request),
    .capture_address    (capture_address),
    .capture_ack        (capture_ack),
    .capture_data       (capture_data),
    .amp_lane0          (amp_lane0),
    .amp_lane1          (amp_lane1),
    .element0           (element0),
    .element1           (element1),
    .setup              (setup),
    .gain_i             (gain_i),
    .gain_q             (gain_q),
    .tissue             (tissue),
    .update_request     (update_request),
    .update_write       (update_write),
    .update_address     (update_address),
    .update_half        (update_half),
    .update_data        (update_data),
    .update_lock        (update_lock),
    .update_grant       (update_grant),
    .coef_valid_update  (coef_valid_update),
    .update_done        (update_done),
    .update_lane        (update_lane),
    .update_element     (update_element),
    .update_converged   (update_converged),
    .start_toggle       (start_toggle),
    .abort_toggle       (abort_toggle),
    .done_toggle        (done_toggle),
    .ack_toggle         (ack_toggle),
    .coef_clk           (coef_clk),
    .coef_enable        (coef_enable),
    .coef_write         (coef_write),
    .coef_address       (coef_address),
    .coef_write_data    (coef_write_data),
    .coef_bit_mask      (coef_bit_mask),
    .coef_read_data     (coef_read_data)
  );

  // ------------------------------------------------------------------
  // SRAMs
  // ------------------------------------------------------------------
  sram_wave u_wave0 (
    .clk        (wave_clk[0]),
    .enable     (wave_enable[0]),
    .write      (wave_write[0]),
    .address    (wave_address[7:0]),
    .write_data (wave_write_data),
    .read_data  (wave_read_data[63:0])
  );

  sram_wave u_wave1 (
    .clk        (wave_clk[1]),
    .enable     (wave_enable[1]),
    .write      (wave_write[1]),
    .address    (wave_address[15:8]),
    .write_data (wave_write_data),
    .read_data  (wave_read_data[127:64])
  );

  sram_capture u_capture (
    .clk_write     (capture_write_clk),
    .write_enable  (capture_write_enable),
    .write_address (capture_write_address),
    .write_data    (capture_write_data),
    .clk_read      (capture_read_clk),
    .read_enable   (capture_read_enable),
    .read_address  (capture_read_address),
    .read_data     (capture_read_data)
  );

  sram_coef u_coef (
    .clk        (coef_clk),
    .enable     (coef_enable),
    .write      (coef_write),
    .address    (coef_address),
    .write_data (coef_write_data),
    .bit_mask   (coef_bit_mask),
    .read_data  (coef_read_data)
  );

endmodule
