// ------------------------------------------------------------------
// region_gates.sv : regional clock gates for partitions and top
// ------------------------------------------------------------------
module region_gates (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [4:0] enable_next,
  output logic [4:0] enable,
  output logic [3:0] gclk_part,
  output logic       gclk_top
);

  logic [4:0] enable_q;

  // Enables reset to on so that every partition sees its reset released.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 5'h1F;
    end else begin
      enable_q <= enable_next;
    end
  end

  assign enable = enable_q;

  clock_gate u_rg_part0 (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .enable    (enable_q[0]),
    .scan_en   (scan_en),
    .gated_clk (gclk_part[0])
  );

  clock_gate u_rg_part1 (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .enable    (enable_q[1]),
    .scan_en   (scan_en),
    .gated_clk (gclk_part[1])
  );

  clock_gate u_rg_part2 (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .enable    (enable_q[2]),
    .scan_en   (scan_en),
    .gated_clk (gclk_part[2])
  );

  clock_gate u_rg_part3 (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .enable    (enable_q[3]),
    .scan_en   (scan_en),
    .gated_clk (gclk_part[3])
  );

  clock_gate u_rg_top (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .enable    (enable_q[4]),
    .scan_en   (scan_en),
    .gated_clk (gclk_top)
  );

endmodule
