// ------------------------------------------------------------------
// hpd_tb_pkg.sv : testbench constants and reference arithmetic
// ------------------------------------------------------------------
package hpd_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------
  localparam logic [15:0] A_ID          = 16'h0000;
  localparam logic [15:0] A_HSTATUS     = 16'h0004;
  localparam logic [15:0] A_CONFIG      = 16'h0008;
  localparam logic [15:0] A_CTRL        = 16'h0100;
  localparam logic [15:0] A_CMD         = 16'h0104;
  localparam logic [15:0] A_SEQ_STATUS  = 16'h0108;
  localparam logic [15:0] A_CAP_DELAY   = 16'h010C;
  localparam logic [15:0] A_STEP_MON    = 16'h0110;
  localparam logic [15:0] A_STEP_CORE   = 16'h0114;
  localparam logic [15:0] A_PHASE_START = 16'h0118;
  localparam logic [15:0] A_GAIN        = 16'h011C;
  localparam logic [15:0] A_TISSUE      = 16'h0120;
  localparam logic [15:0] A_TIMEOUT     = 16'h0124;
  localparam logic [15:0] A_PART_STATUS = 16'h0200;
  localparam logic [15:0] A_AMP         = 16'h0220;
  localparam logic [15:0] A_TEMPLATE    = 16'h1000;
  localparam logic [15:0] A_COEF        = 16'h2000;
  localparam logic [15:0] A_CAPTURE     = 16'h4000;

  localparam logic [31:0] ID_VALUE      = 32'h4850_4404;
  localparam logic [31:0] CTRL_MASK     = 32'h0007_71F3;
  localparam int          TIMEOUT_RESET = 768;

  localparam logic [1:0] T_IDLE   = 2'b00;
  localparam logic [1:0] T_BUSY   = 2'b01;
  localparam logic [1:0] T_NONSEQ = 2'b10;
  localparam logic [1:0] T_SEQ    = 2'b11;

  localparam logic [2:0] S_BYTE   = 3'b000;
  localparam logic [2:0] S_HALF   = 3'b001;
  localparam logic [2:0] S_WORD   = 3'b010;

  // ------------------------------------------------------------------
  // Case file layout
  // ------------------------------------------------------------------
  localparam int ALIGN      = 24;
  localparam int ADC_COUNT  = 280;
  localparam int LOOP_WORDS = 5;

  localparam int P_ALIGNMENTS    = 0;
  localparam int P_ADC_COUNT     = 1;
  localparam int P_CORE_RISE     = 2;
  localparam int P_MON_RISE      = 3;
  localparam int P_HCLK_RISE     = 7;
  localparam int P_DRV_LINEAR    = 8;
  localparam int P_DRV_SQUARE    = 9;
  localparam int P_STEP_MON      = 10;
  localparam int P_STEP_CORE     = 11;
  localparam int P_TISSUE        = 12;
  localparam int P_W_SETUP       = 13;
  localparam int P_W_SHAPE       = 14;
  localparam int P_W_LANE0       = 15;
  localparam int P_W_LANE1       = 16;
  localparam int P_W_CAP_DELAY   = 17;
  localparam int P_W_PHASE       = 18;
  localparam int P_W_GAIN        = 19;
  localparam int P_W_FIRINGS     = 20;
  localparam int P_DELAY         = 21;
  localparam int P_A_SETUP       = 53;
  localparam int P_A_SHAPE       = 54;
  localparam int P_A_LANE0       = 55;
  localparam int P_A_LANE1       = 56;
  localparam int P_A_LANE1_DELAY = 57;
  localparam int P_A_CAP_DELAY   = 58;
  localparam int P_A_PHASE       = 59;
  localparam int P_A_GAIN        = 60;
  localparam int P_A_FIRINGS     = 61;
  localparam int P_S_LANE0       = 62;
  localparam int P_S_LANE1       = 63;
  localparam int P_S_COEF0       = 64;
  localparam int P_S_COEF1       = 65;
  localparam int P_S_GAIN        = 66;
  localparam int P_S_PHASE       = 67;
  localparam int P_S_CAP_DELAY   = 68;
  localparam int P_V_LANE0       = 69;
  localparam int P_V_LANE1       = 70;
  localparam int P_V_COEF0       = 71;
  localparam int P_V_COEF1       = 72;
  localparam int P_V_GAIN        = 73;
  localparam int P_V_PHASE       = 74;
  localparam int P_V_CAP_DELAY   = 75;
  localparam int P_V_LANE1_DELAY = 76;
  localparam int P_V_COUNT       = 77;
  localparam int P_V_HOST_COEF   = 78;
  localparam int P_OFFSET_COUNT  = 79;
  localparam int P_OFFSET        = 80;
  localparam int P_SWEEP_STEP    = 87;
  localparam int P_SWEEP_DELAY   = 88;
  localparam int P_END           = 89;
  localparam logic [31:0] END_MARKER = 32'h600D_CA5E;

  // ------------------------------------------------------------------
  // Saturation
  // ------------------------------------------------------------------
  function automatic logic signed [15:0] sat16(longint value);
    if (value > 32767)
      return 16'sh7FFF;
    if (value < -32768)
      return 16'sh8000;
    return 16'(value);
  endfunction

  function automatic logic signed [11:0] sat12(longint value);
    if (value > 2047)
      return 12'sh7FF;
    if (value < -2048)
      return 12'sh800;
    return 12'(value);
  endfunction

  // ------------------------------------------------------------------
  // Rebuild of one sample
  // ------------------------------------------------------------------
  function automatic logic signed [15:0] rebuild_sample(logic [47:0] template_word, logic [31:0] coef);
    longint base;
    longint harm_i;
    longint harm_q;
    longint coef_i;
    longint coef_q;
    longint product;
    base    = longint'($signed(template_word[15:0]));
    harm_i  = longint'($signed(template_word[31:16]));
    harm_q  = longint'($signed(template_word[47:32]));
    coef_i  = longint'($signed(coef[15:0]));
    coef_q  = longint'($signed(coef[31:16]));
    product = coef_i * harm_i - coef_q * harm_q;
    return sat16(base + (product >>> 15));
  endfunction

  // ------------------------------------------------------------------
  // Driver, monitor ADC and noise
  // ------------------------------------------------------------------
  function automatic int adc_noise(int partition, int lane, int firing, int index);
    int unsigned h;
    h = int'(index) * 32'h9E37_79B1 + partition * 32'h85EB_CA77 + lane * 32'hC2B2_AE3D
        + firing * 32'h27D4_EB2F;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    return int'((h >> 16) % 7) - 3;
  endfunction

  function automatic logic signed [11:0] driver_adc(logic signed [15:0] w, int noise, int linear, int square);
    longint sample;
    longint value;
    sample = longint'(w);
    value  = longint'(linear) * sample + longint'(square) * ((sample * sample) >>> 15);
    return sat12((value >>> 16) + longint'(noise));
  endfunction

endpackage
