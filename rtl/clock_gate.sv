// ------------------------------------------------------------------
// clock_gate.sv : latch-based clock gate, kit cell
// ------------------------------------------------------------------
module clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The gate stays open while its domain is in reset, so that every
  // register behind it takes its reset value on a clock edge too.
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable | ~rst_n),
    .SCE  (scan_en),
    .GCLK (gated_clk)
  );

endmodule
