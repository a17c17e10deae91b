// ------------------------------------------------------------------
// fire_in.sv : fire strobe registers and first-strobe detect
// ------------------------------------------------------------------
module fire_in (
  input  logic        clk_core,
  input  logic        clk_top,
  input  logic        rst_n,
  input  logic [31:0] fire,
  input  logic        run,
  output logic [31:0] part_fire,
  output logic        first_strobe
);

  logic [31:0] fire_q;
  logic [31:0] part_fire_q;
  logic        strobe_q;

  // pin registers, free-running
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      fire_q <= 32'h0;
    end else begin
      fire_q <= fire;
    end
  end

  // Strobes are held low while RUN is clear, so no playback starts then.
  always_ff @(posedge clk_top or negedge rst_n) begin
    if (!rst_n) begin
      part_fire_q <= 32'h0;
    end else begin
      part_fire_q <= fire_q & {32{run}};
    end
  end

  // rising edge on any element, against the previous sample held above the partitions
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= |(fire_q & ~part_fire_q);
    end
  end

  assign part_fire    = part_fire_q;
  assign first_strobe = strobe_q;

endmodule
