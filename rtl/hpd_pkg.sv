// ------------------------------------------------------------------
// hpd_pkg.sv : partition sizing parameter and shared constants
// ------------------------------------------------------------------
package hpd_pkg;

  // Demodulator MAC lanes (1 or 2); 1 is nearer the planned partition size
  parameter int MAC_LANES = 1;

  // Samples per waveform and per capture lane
  parameter int SAMPLES = 256;

  // Partition cfg address map
  parameter logic [8:0] CFG_STATUS     = 9'h080;
  parameter logic [8:0] CFG_AMP_LANE0  = 9'h081;
  parameter logic [8:0] CFG_AMP_LANE1  = 9'h082;

  // Coefficient port requesters
  parameter logic [1:0] COEF_NONE    = 2'd0;
  parameter logic [1:0] COEF_REBUILD = 2'd1;
  parameter logic [1:0] COEF_UPDATE  = 2'd2;
  parameter logic [1:0] COEF_HOST    = 2'd3;

endpackage
