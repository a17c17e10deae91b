// ------------------------------------------------------------------
// sync_toggle.sv : toggle synchronizer with edge pulse
// ------------------------------------------------------------------
module sync_toggle (
  input  logic clk,
  input  logic rst_n,
  input  logic toggle_in,
  output logic level,
  output logic pulse
);

  logic meta;
  logic level_prev;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta       <= 1'b0;
      level      <= 1'b0;
      level_prev <= 1'b0;
    end else begin
      meta       <= toggle_in;
      level      <= meta;
      level_prev <= level;
    end
  end

  assign pulse = level ^ level_prev;

endmodule
