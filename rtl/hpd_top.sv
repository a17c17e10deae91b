// ------------------------------------------------------------------
// hpd_top.sv : harmonic-cancelling predistorter top level
// ------------------------------------------------------------------
module hpd_top (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         clk_mon0,
  input  logic         clk_mon1,
  input  logic         clk_mon2,
  input  logic         clk_mon3,
  input  logic         rst_mon0_n,
  input  logic         rst_mon1_n,
  input  logic         rst_mon2_n,
  input  logic         rst_mon3_n,
  input  logic [23:0]  mon0_data,
  input  logic [23:0]  mon1_data,
  input  logic [23:0]  mon2_data,
  input  logic [23:0]  mon3_data,
  input  logic [31:0]  fire,
  output logic [511:0] wave_out,

  // AHB-Lite slave
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  logic             rst_core_sync_n;
  logic [3:0]       gclk_part;
  logic             gclk_top;
  logic [4:0]       gate_enable;
  logic [4:0]       gate_enable_next;

  // AHB slave to bridge
  logic             core_in_reset;
  logic             core_reset_asserted;
  logic             bridge_load;
  logic             bridge_request;
  logic [13:0]      bridge_address;
  logic             bridge_write;
  logic [31:0]      bridge_wdata;
  logic             bridge_done;
  logic             bridge_error;
  logic [31:0]      bridge_rdata;

  // bridge to sequencer
  logic             host_req;
  logic [13:0]      host_address;
  logic             host_write;
  logic [31:0]      host_wdata;
  logic             host_ack;
  logic             host_error;
  logic [31:0]      host_rdata;

  // sequencer to template and strobes
  logic             run;
  logic             first_strobe;
  logic             tpl_start;
  logic             tpl_shape;
  logic             tpl_busy;
  logic             tpl_host_req;
  logic             tpl_host_write;
  logic             tpl_host_shape;
  logic [7:0]       tpl_host_index;
  logic             tpl_host_half;
  logic [31:0]      tpl_host_wdata;
  logic             tpl_host_ack;
  logic [31:0]      tpl_host_rdata;

  // partition north edge
  logic [31:0]      part_fire;
  logic [3:0]       seq_arm;
  logic [3:0]       seq_fire_start;
  logic [3:0][3:0]  seq_setup;
  logic [3:0][2:0]  seq_lane0;
  logic [3:0][2:0]  seq_lane1;
  logic [3:0]       seq_pass_start;
  logic [3:0]       seq_pass_kind;
  logic [3:0]       seq_pass_lane;
  logic [3:0][2:0]  seq_pass_elem;
  logic [3:0]       seq_rebuild;
  logic [3:0][7:0]  cfg_cap_delay;
  logic [3:0][15:0] cfg_step_mon;
  logic [3:0][15:0] cfg_step_core;
  logic [3:0][15:0] cfg_phase_start;
  logic [3:0][15:0] cfg_gain_i;
  logic [3:0][15:0] cfg_gain_q;
  logic [3:0][31:0] cfg_tissue;
  logic [3:0][10:0] cfg_timeout;
  logic [3:0]       cfg_req;
  logic [3:0]       cfg_write;
  logic [3:0][8:0]  cfg_addr;
  logic [3:0][31:0] cfg_wdata;
  logic [3:0]       cfg_ack;
  logic [3:0][31:0] cfg_rdata;
  logic [3:0]       cfg_error;
  logic [3:0]       sts_reset_done;
  logic [3:0][1:0]  sts_ready;
  logic [3:0]       sts_idle;
  logic [3:0]       tpl_valid;
  logic [3:0][7:0]  tpl_index;
  logic [3:0][15:0] tpl_base;
  logic [3:0][15:0] tpl_harm_i;
  logic [3:0][15:0] tpl_harm_q;

  // partition south edge
  logic [3:0]       clk_mon;
  logic [3:0]       rst_mon_n;
  logic [3:0][23:0] mon_data;
  logic [3:0][1:0]  part_scan_in;
  logic [3:0][1:0]  part_scan_out;

  // ------------------------------------------------------------------
  // Core reset
  // ------------------------------------------------------------------
  reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  // ------------------------------------------------------------------
  // Regional clock gates
  // ------------------------------------------------------------------
  region_gates u_region_gates (
    .clk_core    (clk_core),
    .rst_n       (rst_core_sync_n),
    .scan_en     (scan_en),
    .enable_next (gate_enable_next),
    .enable      (gate_enable),
    .gclk_part   (gclk_part),
    .gclk_top    (gclk_top)
  );

  // ------------------------------------------------------------------
  // Host interface
  // ------------------------------------------------------------------
  ahb_regs u_ahb_regs (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hrdata              (hrdata),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .core_in_reset       (core_in_reset),
    .core_reset_asserted (core_reset_asserted),
    .bridge_load         (bridge_load),
    .bridge_request      (bridge_request),
    .bridge_address      (bridge_address),
    .bridge_write        (bridge_write),
    .bridge_wdata        (bridge_wdata),
    .bridge_done         (bridge_done),
    .bridge_error        (bridge_error),
    .bridge_rdata        (bridge_rdata)
  );

  host_bridge u_host_bridge (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .rst_core_sync_n     (rst_core_sync_n),
    .test_mode           (test_mode),
    .load                (bridge_load),
    .request             (bridge_request),
    .address             (bridge_address),
    .write               (bridge_write),
    .write_data          (bridge_wdata),
    .core_in_reset       (core_in_reset),
    .core_reset_asserted (core_reset_asserted),
    .done                (bridge_done),
    .error               (bridge_error),
    .read_data           (bridge_rdata),
    .host_req            (host_req),
    .host_address        (host_address),
    .host_write          (host_write),
    .host_wdata          (host_wdata),
    .host_ack            (host_ack),
    .host_error          (host_error),
    .host_rdata          (host_rdata)
  );

  // ------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------
  sequencer u_sequencer (
    .clk_core         (clk_core),
    .clk_top          (gclk_top),
    .rst_n            (rst_core_sync_n),
    .host_req         (host_req),
    .host_address     (host_address),
    .host_write       (host_write),
    .host_wdata       (host_wdata),
    .host_ack         (host_ack),
    .host_error       (host_error),
    .host_rdata       (host_rdata),
    .first_strobe     (first_strobe),
    .run              (run),
    .tpl_start        (tpl_start),
    .tpl_shape        (tpl_shape),
    .tpl_busy         (tpl_busy),
    .tpl_host_req     (tpl_host_req),
    .tpl_host_write   (tpl_host_write),
    .tpl_host_shape   (tpl_host_shape),
    .tpl_host_index   (tpl_host_index),
    .tpl_host_half    (tpl_host_half),
    .tpl_host_wdata   (tpl_host_wdata),
    .tpl_host_ack     (tpl_host_ack),
    .tpl_host_rdata   (tpl_host_rdata),
    .gate_enable_next (gate_enable_next),
    .gate_enable      (gate_enable),
    .sts_reset_done   (sts_reset_done),
    .sts_ready        (sts_ready),
    .sts_idle         (sts_idle),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .cfg_error        (cfg_error),
    .seq_arm          (seq_arm),
    .seq_fire_start   (seq_fire_start),
    .seq_setup        (seq_setup),
    .seq_lane0        (seq_lane0),
    .seq_lane1        (seq_lane1),
    .seq_pass_start   (seq_pass_start),
    .seq_pass_kind    (seq_pass_kind),
    .seq_pass_lane    (seq_pass_lane),
    .seq_pass_elem    (seq_pass_elem),
    .seq_rebuild      (seq_rebuild),
    .cfg_cap_delay    (cfg_cap_delay),
    .cfg_step_mon     (cfg_step_mon),
    .cfg_step_core    (cfg_step_core),
    .cfg_phase_start  (cfg_phase_start),
    .cfg_gain_i       (cfg_gain_i),
    .cfg_gain_q       (cfg_gain_q),
    .cfg_tissue       (cfg_tissue),
    .cfg_timeout      (cfg_timeout),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata)
  );

  // ------------------------------------------------------------------
  // Template broadcast and strobes
  // ------------------------------------------------------------------
  template u_template (
    .clk        (gclk_top),
    .rst_n      (rst_core_sync_n),
    .start      (tpl_start),
    .shape      (tpl_shape),
    .busy       (tpl_busy),
    .host_req   (tpl_host_req),
    .host_write (tpl_host_write),
    .host_shape (tpl_host_shape),
    .host_index (tpl_host_index),
    .host_half  (tpl_host_half),
    .host_wdata (tpl_host_wdata),
    .host_ack   (tpl_host_ack),
    .host_rdata (tpl_host_rdata),
    .tpl_valid  (tpl_valid),
    .tpl_index  (tpl_index),
    .tpl_base   (tpl_base),
    .tpl_harm_i (tpl_harm_i),
    .tpl_harm_q (tpl_harm_q)
  );

  fire_in u_fire_in (
    .clk_core     (clk_core),
    .clk_top      (gclk_top),
    .rst_n        (rst_core_sync_n),
    .fire         (fire),
    .run          (run),
    .part_fire    (part_fire),
    .first_strobe (first_strobe)
  );

  // ------------------------------------------------------------------
  // Partitions
  // ------------------------------------------------------------------
  assign clk_mon   = {clk_mon3, clk_mon2, clk_mon1, clk_mon0};
  assign rst_mon_n = {rst_mon3_n, rst_mon2_n, rst_mon1_n, rst_mon0_n};
  assign mon_data  = {mon3_data, mon2_data, mon1_data, mon0_data};

  // chains 0..3 run on clk_core, 4..7 on clk_mon, one pair per partition
  for (genvar p = 0; p < 4; p++) begin : g_scan
    assign part_scan_in[p] = {scan_in[4 + p], scan_in[p]};
    assign scan_out[p]     = part_scan_out[p][0];
    assign scan_out[4 + p] = part_scan_out[p][1];
  end

  // Chains 8 and 9 of the top's own flops are stitched by the flow.
  assign scan_out[9:8] = 2'b00;

  hpd_part u_part0 (
    .clk_core        (gclk_part[0]),
    .rst_core_n      (rst_core_n),
    .clk_mon         (clk_mon[0]),
    .rst_mon_n       (rst_mon_n[0]),
    .mon_data        (mon_data[0]),
    .fire            (part_fire[7:0]),
    .seq_arm         (seq_arm[0]),
    .seq_fire_start  (seq_fire_start[0]),
    .seq_setup       (seq_setup[0]),
    .seq_lane0       (seq_lane0[0]),
    .seq_lane1       (seq_lane1[0]),
    .seq_pass_start  (seq_pass_start[0]),
    .seq_pass_kind   (seq_pass_kind[0]),
    .seq_pass_lane   (seq_pass_lane[0]),
    .seq_pass_elem   (seq_pass_elem[0]),
    .seq_rebuild     (seq_rebuild[0]),
    .cfg_cap_delay   (cfg_cap_delay[0]),
    .cfg_step_mon    (cfg_step_mon[0]),
    .cfg_step_core   (cfg_step_core[0]),
    .cfg_phase_start (cfg_phase_start[0]),
    .cfg_gain_i      (cfg_gain_i[0]),
    .cfg_gain_q      (cfg_gain_q[0]),
    .cfg_tissue      (cfg_tissue[0]),
    .cfg_timeout     (cfg_timeout[0]),
    .cfg_req         (cfg_req[0]),
    .cfg_write       (cfg_write[0]),
    .cfg_addr        (cfg_addr[0]),
    .cfg_wdata       (cfg_wdata[0]),
    .cfg_ack         (cfg_ack[0]),
    .cfg_rdata       (cfg_rdata[0]),
    .cfg_error       (cfg_error[0]),
    .sts_reset_done  (sts_reset_done[0]),
    .sts_ready       (sts_ready[0]),
    .sts_idle        (sts_idle[0]),
    .tpl_valid       (tpl_valid[0]),
    .tpl_index       (tpl_index[0]),
    .tpl_base        (tpl_base[0]),
    .tpl_harm_i      (tpl_harm_i[0]),
    .tpl_harm_q      (tpl_harm_q[0]),
    .wave_out        (wave_out[127:0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (part_scan_in[0]),
    .scan_out        (part_scan_out[0])
  );

  hpd_part u_part1 (
    .clk_core        (gclk_part[1]),
    .rst_core_n      (rst_core_n),
    .clk_mon         (clk_mon[1]),
    .rst_mon_n       (rst_mon_n[1]),
    .mon_data        (mon_data[1]),
    .fire            (part_fire[15:8]),
    .seq_arm         (seq_arm[1]),
    .seq_fire_start  (seq_fire_start[1]),
    .seq_setup       (seq_setup[1]),
    .seq_lane0       (seq_lane0[1]),
    .seq_lane1       (seq_lane1[1]),
    .seq_pass_start  (seq_pass_start[1]),
    .seq_pass_kind   (seq_pass_kind[1]),
    .seq_pass_lane   (seq_pass_lane[1]),
    .seq_pass_elem   (seq_pass_elem[1]),
    .seq_rebuild     (seq_rebuild[1]),
    .cfg_cap_delay   (cfg_cap_delay[1]),
    .cfg_step_mon    (cfg_step_mon[1]),
    .cfg_step_core   (cfg_step_core[1]),
    .cfg_phase_start (cfg_phase_start[1]),
    .cfg_gain_i      (cfg_gain_i[1]),
    .cfg_gain_q      (cfg_gain_q[1]),
    .cfg_tissue      (cfg_tissue[1]),
    .cfg_timeout     (cfg_timeout[1]),
    .cfg_req         (cfg_req[1]),
    .cfg_write       (cfg_write[1]),
    .cfg_addr        (cfg_addr[1]),
    .cfg_wdata       (cfg_wdata[1]),
    .cfg_ack         (cfg_ack[1]),
    .cfg_rdata       (cfg_rdata[1]),
    .cfg_error       (cfg_error[1]),
    .sts_reset_done  (sts_reset_done[1]),
    .sts_ready       (sts_ready[1]),
    .sts_idle        (sts_idle[1]),
    .tpl_valid       (tpl_valid[1]),
    .tpl_index       (tpl_index[1]),
    .tpl_base        (tpl_base[1]),
    .tpl_harm_i      (tpl_harm_i[1]),
    .tpl_harm_q      (tpl_harm_q[1]),
    .wave_out        (wave_out[255:128]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (part_scan_in[1]),
    .scan_out        (part_scan_out[1])
  );

  hpd_part u_part2 (
    .clk_core        (gclk_part[2]),
    .rst_core_n      (rst_core_n),
    .clk_mon         (clk_mon[2]),
    .rst_mon_n       (rst_mon_n[2]),
    .mon_data        (mon_data[2]),
    .fire            (part_fire[23:16]),
    .seq_arm         (seq_arm[2]),
    .seq_fire_start  (seq_fire_start[2]),
    .seq_setup       (seq_setup[2]),
    .seq_lane0       (seq_lane0[2]),
    .seq_lane1       (seq_lane1[2]),
    .seq_pass_start  (seq_pass_start[2]),
    .seq_pass_kind   (seq_pass_kind[2]),
    .seq_pass_lane   (seq_pass_lane[2]),
    .seq_pass_elem   (seq_pass_elem[2]),
    .seq_rebuild     (seq_rebuild[2]),
    .cfg_cap_delay   (cfg_cap_delay[2]),
    .cfg_step_mon    (cfg_step_mon[2]),
    .cfg_step_core   (cfg_step_core[2]),
    .cfg_phase_start (cfg_phase_start[2]),
    .cfg_gain_i      (cfg_gain_i[2]),
    .cfg_gain_q      (cfg_gain_q[2]),
    .cfg_tissue      (cfg_tissue[2]),
    .cfg_timeout     (cfg_timeout[2]),
    .cfg_req         (cfg_req[2]),
    .cfg_write       (cfg_write[2]),
    .cfg_addr        (cfg_addr[2]),
    .cfg_wdata       (cfg_wdata[2]),
    .cfg_ack         (cfg_ack[2]),
    .cfg_rdata       (cfg_rdata[2]),
    .cfg_error       (cfg_error[2]),
    .sts_reset_done  (sts_reset_done[2]),
    .sts_ready       (sts_ready[2]),
    .sts_idle        (sts_idle[2]),
    .tpl_valid       (tpl_valid[2]),
    .tpl_index       (tpl_index[2]),
    .tpl_base        (tpl_base[2]),
    .tpl_harm_i      (tpl_harm_i[2]),
    .tpl_harm_q      (tpl_harm_q[2]),
    .wave_out        (wave_out[383:256]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (part_scan_in[2]),
    .scan_out        (part_scan_out[2])
  );

  hpd_part u_part3 (
    .clk_core        (gclk_part[3]),
    .rst_core_n      (rst_core_n),
    .clk_mon         (clk_mon[3]),
    .rst_mon_n       (rst_mon_n[3]),
    .mon_data        (mon_data[3]),
    .fire            (part_fire[31:24]),
    .seq_arm         (seq_arm[3]),
    .seq_fire_start  (seq_fire_start[3]),
    .seq_setup       (seq_setup[3]),
    .seq_lane0       (seq_lane0[3]),
    .seq_lane1       (seq_lane1[3]),
    .seq_pass_start  (seq_pass_start[3]),
    .seq_pass_kind   (seq_pass_kind[3]),
    .seq_pass_lane   (seq_pass_lane[3]),
    .seq_pass_elem   (seq_pass_elem[3]),
    .seq_rebuild     (seq_rebuild[3]),
    .cfg_cap_delay   (cfg_cap_delay[3]),
    .cfg_step_mon    (cfg_step_mon[3]),
    .cfg_step_core   (cfg_step_core[3]),
    .cfg_phase_start (cfg_phase_start[3]),
    .cfg_gain_i      (cfg_gain_i[3]),
    .cfg_gain_q      (cfg_gain_q[3]),
    .cfg_tissue      (cfg_tissue[3]),
    .cfg_timeout     (cfg_timeout[3]),
    .cfg_req         (cfg_req[3]),
    .cfg_write       (cfg_write[3]),
    .cfg_addr        (cfg_addr[3]),
    .cfg_wdata       (cfg_wdata[3]),
    .cfg_ack         (cfg_ack[3]),
    .cfg_rdata       (cfg_rdata[3]),
    .cfg_error       (cfg_error[3]),
    .sts_reset_done  (sts_reset_done[3]),
    .sts_ready       (sts_ready[3]),
    .sts_idle        (sts_idle[3]),
    .tpl_valid       (tpl_valid[3]),
    .tpl_index       (tpl_index[3]),
    .tpl_base        (tpl_base[3]),
    .tpl_harm_i      (tpl_harm_i[3]),
    .tpl_harm_q      (tpl_harm_q[3]),
    .wave_out        (wave_out[511:384]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (part_scan_in[3]),
    .scan_out        (part_scan_out[3])
  );

endmodule
